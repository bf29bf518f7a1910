// Single-port 64x64 SRAM wrapper with a write bit mask
module trig_sram_1p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // idle in scan shift
  // The enables come from flops that shift while scan_en is high, so they are forced off there,
  // and the table keeps its contents through a scan load.
  logic macro_enable;
  logic macro_write;
  logic macro_read;

  assign macro_enable = enable & ~scan_en;
  assign macro_write = write_enable & ~scan_en;
  assign macro_read = ~write_enable & ~scan_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
