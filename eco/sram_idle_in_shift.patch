--- a/rtl/trig_feeder.sv
+++ b/rtl/trig_feeder.sv
@@ -9,6 +9,7 @@
 (
   input  logic                 core_clk,
   input  logic                 core_rst_n,
+  input  logic                 scan_en,
   input  logic                 accept_enable,
 
   input  logic                 hit_valid,
@@ -82,6 +83,7 @@
 
   trig_sram_2p u_sram_low (
     .clk(core_clk),
+    .scan_en(scan_en),
     .write_enable(in_valid),
     .write_address(write_pointer[FIFO_ADDRESS_WIDTH-1:0]),
     .write_data(in_data[HALF_WIDTH-1:0]),
@@ -92,6 +94,7 @@
 
   trig_sram_2p u_sram_high (
     .clk(core_clk),
+    .scan_en(scan_en),
     .write_enable(in_valid),
     .write_address(write_pointer[FIFO_ADDRESS_WIDTH-1:0]),
     .write_data(in_data[HIT_WIDTH-1:HALF_WIDTH]),
--- a/rtl/trig_sram_1p.sv
+++ b/rtl/trig_sram_1p.sv
@@ -1,6 +1,7 @@
 // Single-port 64x64 SRAM wrapper with a write bit mask
 module trig_sram_1p (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [5:0]  address,
@@ -9,11 +10,22 @@
   output logic [63:0] read_data
 );
 
+  // idle in scan shift
+  // The enables come from flops that shift while scan_en is high, so they are forced off there,
+  // and the table keeps its contents through a scan load.
+  logic macro_enable;
+  logic macro_write;
+  logic macro_read;
+
+  assign macro_enable = enable & ~scan_en;
+  assign macro_write = write_enable & ~scan_en;
+  assign macro_read = ~write_enable & ~scan_en;
+
   RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(enable),
-    .A_WEN(write_enable),
-    .A_REN(~write_enable),
+    .A_MEN(macro_enable),
+    .A_WEN(macro_write),
+    .A_REN(macro_read),
     .A_ADDR(address),
     .A_DIN(write_data),
     .A_DLY(1'b1),
--- a/rtl/trig_sram_2p.sv
+++ b/rtl/trig_sram_2p.sv
@@ -1,6 +1,7 @@
 // Two-port 256x32 SRAM wrapper: port A writes, port B reads
 module trig_sram_2p (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        write_enable,
   input  logic [7:0]  write_address,
   input  logic [31:0] write_data,
@@ -11,10 +12,19 @@
 
   logic [31:0] unused_port_a_data;
 
+  // idle in scan shift
+  // The enables come from flops that shift while scan_en is high, so they are forced off there,
+  // and the FIFO keeps its contents through a scan load.
+  logic port_a_enable;
+  logic port_b_enable;
+
+  assign port_a_enable = write_enable & ~scan_en;
+  assign port_b_enable = read_enable & ~scan_en;
+
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK(clk),
-    .A_MEN(write_enable),
-    .A_WEN(write_enable),
+    .A_MEN(port_a_enable),
+    .A_WEN(port_a_enable),
     .A_REN(1'b0),
     .A_ADDR(write_address),
     .A_DIN(write_data),
@@ -30,9 +40,9 @@
     .A_BIST_DIN(32'd0),
     .A_BIST_BM(32'd0),
     .B_CLK(clk),
-    .B_MEN(read_enable),
+    .B_MEN(port_b_enable),
     .B_WEN(1'b0),
-    .B_REN(read_enable),
+    .B_REN(port_b_enable),
     .B_ADDR(read_address),
     .B_DIN(32'd0),
     .B_DLY(1'b1),
--- a/rtl/trig_table.sv
+++ b/rtl/trig_table.sv
@@ -91,6 +91,7 @@
   for (genvar macro = 0; macro < TABLE_MACROS; macro++) begin : g_macro
     trig_sram_1p u_sram (
       .clk(core_clk),
+      .scan_en(scan_en),
       .enable(port_enable[macro]),
       .write_enable(write_active),
       .address(port_address),
--- a/rtl/trig_top.sv
+++ b/rtl/trig_top.sv
@@ -234,6 +234,7 @@
   trig_feeder u_feeder0 (
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
+    .scan_en(scan_en),
     .accept_enable(accept_enable),
     .hit_valid(hit0_valid),
     .hit_ready(hit0_ready),
@@ -246,6 +247,7 @@
   trig_feeder u_feeder1 (
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
+    .scan_en(scan_en),
     .accept_enable(accept_enable),
     .hit_valid(hit1_valid),
     .hit_ready(hit1_ready),
@@ -258,6 +260,7 @@
   trig_feeder u_feeder2 (
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
+    .scan_en(scan_en),
     .accept_enable(accept_enable),
     .hit_valid(hit2_valid),
     .hit_ready(hit2_ready),
@@ -270,6 +273,7 @@
   trig_feeder u_feeder3 (
     .core_clk(core_clk),
     .core_rst_n(core_reset_n),
+    .scan_en(scan_en),
     .accept_enable(accept_enable),
     .hit_valid(hit3_valid),
     .hit_ready(hit3_ready),
