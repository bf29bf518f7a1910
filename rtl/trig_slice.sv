// Two-entry register slice on the record path. The output register drives out_valid and
// out_data, a second register takes the record that arrives while the output is stalled, and
// in_ready is a register, so out_ready only reaches these flip-flops. One slice sits at the
// queue in the spine and one at the east pins.
module trig_slice
  import trig_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_quiesce,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [HIT_WIDTH-1:0] in_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [HIT_WIDTH-1:0] out_data
);

  logic                 held_valid;
  logic                 spare_valid;
  logic [HIT_WIDTH-1:0] spare_data;
  logic                 in_take;
  logic                 out_free;

  assign in_ready = ~spare_valid;
  assign in_take = in_valid & in_ready;
  assign out_free = ~held_valid | (out_ready & ~core_quiesce);

  // Quiesce takes the valid off the pins one cycle before the core reset clears the slice.
  assign out_valid = held_valid & ~core_quiesce;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        held_valid <= spare_valid | in_take;
        spare_valid <= 1'b0;
      end else if (in_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~out_free & in_take) begin
      spare_data <= in_data;
    end
  end

endmodule
