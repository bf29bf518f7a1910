--- a/tb/trig_tb.sv
+++ b/tb/trig_tb.sv
@@ -452,7 +452,7 @@
       ready = ahb_hreadyout === 1'b1;
       response = ahb_hresp === 1'b1;
       data = ahb_hrdata;
-      if (fabric_rst_n && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
+      if (checks_armed && fabric_rst_n && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
         fail($sformatf("AHB response unknown at %h", address));
       if (!fabric_rst_n) begin
         #(DRIVE_DELAY);
@@ -461,13 +461,15 @@
         return;
       end
       if (ready) begin
-        if (response && !error_first) fail($sformatf("ERROR response at %h without its first cycle", address));
-        if (!response && error_first) fail($sformatf("ERROR response at %h dropped in its second cycle", address));
+        if (checks_armed && response && !error_first)
+          fail($sformatf("ERROR response at %h without its first cycle", address));
+        if (checks_armed && !response && error_first)
+          fail($sformatf("ERROR response at %h dropped in its second cycle", address));
         status = response ? AHB_ERROR : AHB_OKAY;
         rdata = data;
         break;
       end
-      if (error_first) fail($sformatf("ERROR response at %h longer than two cycles", address));
+      if (checks_armed && error_first) fail($sformatf("ERROR response at %h longer than two cycles", address));
       if (response) error_first = 1;
       waits++;
       if (++guard > AHB_GUARD) begin
@@ -490,7 +492,7 @@
         limit = 10;
       if (size != 3'b010 || !trans[1]) limit = -1;
       if (limit >= 0 && first_after_fabric_reset) limit += 10;
-      if (limit >= 0 && waits > limit)
+      if (checks_armed && limit >= 0 && waits > limit)
         fail($sformatf("access to %h waited %0d cycles, the specification allows %0d", address, waits, limit));
       if (limit >= 0) first_after_fabric_reset = 0;
     end
@@ -536,12 +538,14 @@
   bit core_reset_level;
   bit fabric_reset_level;
   bit test_mode_level;
+  bit scan_en_level;
   event pins_changed;
 
   always @(pins_changed) begin
     core_rst_n = core_reset_level;
     fabric_rst_n = fabric_reset_level;
     test_mode = test_mode_level;
+    scan_en = scan_en_level;
   end
 
   // Procedures of the runs; as class methods they compile once each, not once per call
@@ -549,7 +553,8 @@
 
     task update_pins();
       ->pins_changed;
-      wait (core_rst_n === core_reset_level && fabric_rst_n === fabric_reset_level && test_mode === test_mode_level);
+      wait (core_rst_n === core_reset_level && fabric_rst_n === fabric_reset_level && test_mode === test_mode_level &&
+            scan_en === scan_en_level);
     endtask
 
     // timing tasks
@@ -1869,11 +1874,93 @@
       update_pins();
       fabric_wait(2);
 
+      shift_idle();
+
       // fabric resets against the page learning and the copy
       run_resets_first_access();
       run_resets_copy();
     endtask
 
+    // Scan shift with the table loaded, hits offered on every stream and a table write in
+    // flight. No SRAM word may change while scan_en is high, so the write must be lost. The
+    // chains leave no functional state behind, so both domains are reset afterwards, and a probe
+    // of the word must find it as it was loaded.
+    localparam int SHIFT_CYCLES = 300;
+    localparam bit [4:0] SHIFT_ROW = 9;
+    localparam int SHIFT_WORD = 2;
+
+    task shift_idle();
+      planned_hit_t plan [$];
+      trig_config_t cfg;
+      bit [31:0] loaded_word;
+      bit [31:0] values [$];
+      bit [31:0] unused;
+      int status;
+      int waits;
+      longint at;
+
+      loaded_word = state_model.read_word(0, SHIFT_ROW, 3'(SHIFT_WORD));
+      window_exact = 0;
+      plan.delete();
+      random_traffic(rng, 3000, 10, 4'hF, next_time, plan);
+      send_plan(plan);
+      core_wait(400 + rng.below(200));
+      plain_write(REG_TABLE_ADDR, {23'h0, 1'b0, SHIFT_ROW, 3'(SHIFT_WORD)});
+
+      // The shift starts in the write's address phase, before the command reaches the core.
+      // Until the resets nothing on the ports is a transfer, and no output is judged.
+      fork
+        ahb_access(1, REG_TABLE_DATA, ~loaded_word, 3'b010, 2'b10, unused, status, waits);
+        begin
+          @(ahb_address_started);
+          away_from_edges();
+          logging = 0;
+          checks_armed = 0;
+          scan_en_level = 1;
+          test_mode_level = 1;
+          update_pins();
+          check_window("traffic cut by the shift", 1);
+          core_wait(SHIFT_CYCLES);
+          away_from_edges();
+          scan_en_level = 0;
+          test_mode_level = 0;
+          update_pins();
+          for (int k = 0; k < 4; k++) send_queue[k].delete();
+
+          // Both resets return to the functional mode. The ports are judged again from e4, when
+          // the core domain is cleared and its ready outputs are low.
+          fork
+            pulse_reset(RESET_BOTH, "after the shift");
+            begin
+              wait (core_in_reset);
+              repeat (4) @(core_tick);
+              checks_armed = 1;
+              logging = 1;
+            end
+          join
+        end
+      join
+      $display("shift: %0d cycles with scan_en high, the table write in them ended with AHB status %0d",
+               SHIFT_CYCLES, status);
+      wait_ready("after the shift");
+
+      // the word as loaded, not as written
+      cfg = default_config();
+      cfg.majority = 2;
+      cfg.velocity = 0;
+      cfg.gap = 0;
+      cfg.window = 4000;
+      quiet_apply(cfg);
+      window_exact = 1;
+      settle();
+      plan.delete();
+      at = 0;
+      values = '{loaded_word, ~loaded_word};
+      probe_row(0, SHIFT_ROW, SHIFT_WORD, values, at, plan);
+      send_plan(plan);
+      checkpoint("table word written in the shift");
+    endtask
+
     // The first access after a fabric reset alone, with the core running on page 1. The slave
     // has to learn the page back from the core before it answers a PAGE read or starts a command.
     task run_resets_first_access();
@@ -2653,6 +2740,7 @@
     scan_en = 0;
     test_mode = 0;
     test_mode_level = 0;
+    scan_en_level = 0;
     core_reset_level = 0;
     fabric_reset_level = 0;
     core_rst_n = 0;
