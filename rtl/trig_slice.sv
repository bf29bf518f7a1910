// Two-entry register slice at the east pins. The output register drives trig_valid and
// trig_data, a second register takes the record that arrives while the output is stalled, and
// the ready towards the queue is a register, so trig_ready only reaches these flip-flops.
module trig_slice
  import trig_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_quiesce,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [HIT_WIDTH-1:0] in_data,

  output logic                 trig_valid,
  input  logic                 trig_ready,
  output logic [HIT_WIDTH-1:0] trig_data
);

  logic                 out_valid;
  logic                 spare_valid;
  logic [HIT_WIDTH-1:0] spare_data;
  logic                 in_take;
  logic                 out_free;

  assign in_ready = ~spare_valid;
  assign in_take = in_valid & in_ready;
  assign out_free = ~out_valid | (trig_ready & ~core_quiesce);

  // Quiesce takes the valid off the pins one cycle before the core reset clears the slice.
  assign trig_valid = out_valid & ~core_quiesce;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_take;
        spare_valid <= 1'b0;
      end else if (in_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free) begin
      trig_data <= spare_valid ? spare_data : in_data;
    end
    if (~out_free & in_take) begin
      spare_data <= in_data;
    end
  end

endmodule
