--- a/rtl/trig_regs.sv
+++ b/rtl/trig_regs.sv
@@ -57,7 +57,7 @@
   localparam logic [11:0] OFFSET_TRIGGER_COUNT = 12'h044;
   localparam logic [11:0] OFFSET_PASS_COUNT = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_0101;
 
   // commands to the core
   localparam logic [2:0] COMMAND_APPLY = 3'd0;
@@ -295,7 +295,8 @@
         end
       endcase
     end else if ((state == ACCESS_WAIT) && command_done && (access_command == COMMAND_TABLE)) begin
-      table_address <= table_address + 9'd1;
+      // A load that runs past the end of a page wraps within it, so the page in use is never written.
+      table_address[7:0] <= table_address[7:0] + 8'd1;
     end
   end
 
