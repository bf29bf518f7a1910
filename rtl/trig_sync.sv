// Two-flop synchronizer for level signals from another clock domain
module trig_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  // No reset, so the receiving side sees the true level again right after its own reset.
  always_ff @(posedge clk) begin
    capture <= d;
    settled <= capture;
  end

  assign q = settled;

endmodule
