// Two-port 256x32 SRAM wrapper: port A writes, port B reads
module trig_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_port_a_data;

  // idle in scan shift
  // The enables come from flops that shift while scan_en is high, so they are forced off there,
  // and the FIFO keeps its contents through a scan load.
  logic port_a_enable;
  logic port_b_enable;

  assign port_a_enable = write_enable & ~scan_en;
  assign port_b_enable = read_enable & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(port_a_enable),
    .A_WEN(port_a_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_port_a_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(port_b_enable),
    .B_WEN(1'b0),
    .B_REN(port_b_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
