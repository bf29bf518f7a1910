--- a/tb/trig_tb.sv
+++ b/tb/trig_tb.sv
@@ -22,7 +22,7 @@
   localparam bit [11:0] REG_HIT_COUNT = 12'h040;
   localparam bit [11:0] REG_TRIGGER_COUNT = 12'h044;
   localparam bit [11:0] REG_PASS_COUNT = 12'h048;
-  localparam bit [31:0] ID_VALUE = 32'h4D54_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4D54_0101;
 
   localparam int AHB_OKAY = 0;
   localparam int AHB_ERROR = 1;
@@ -1725,6 +1725,10 @@
           quiet_table_word(1, 5, 3'(word), old_word);
           plain_write(REG_TABLE_ADDR, {23'h0, 1'b1, 5'd5, 3'(word)});
           access_with_reset(1, REG_TABLE_DATA, new_word, kind, offset, label, status, unused);
+          if (kind == RESET_CORE && status == AHB_ERROR)
+            expect_read(REG_TABLE_ADDR, 32'h1FF, {23'h0, 1'b1, 5'd5, 3'(word)}, {"TABLE_ADDR after an ERROR write, ", label});
+          if (kind == RESET_CORE && status == AHB_OKAY)
+            expect_read(REG_TABLE_ADDR, 32'h1FF, {23'h0, 1'b1, 5'd5, 3'(word + 1)}, {"TABLE_ADDR after an OKAY write, ", label});
           recover(label);
           if (kind == RESET_CORE && status != AHB_OKAY && status != AHB_ERROR)
             fail($sformatf("%s: TABLE_DATA status %0d", label, status));
@@ -2686,6 +2690,53 @@
       end
     endtask
 
+    // Four TABLE_DATA writes from the last two words of a page. The address must wrap to the
+    // start of the same page, because the other page may be the one in use.
+    task page_wrap_writes(bit page, bit [31:0] values [4]);
+      model_event_t e;
+      plain_write(REG_TABLE_ADDR, {23'h0, page, 8'hFE});
+      core_write(REG_TABLE_DATA, values[0], "wrap write 1");
+      expect_read(REG_TABLE_ADDR, 32'h1FF, {23'h0, page, 8'hFF}, $sformatf("TABLE_ADDR after one write in page %0d", page));
+      core_write(REG_TABLE_DATA, values[1], "wrap write 2");
+      expect_read(REG_TABLE_ADDR, 32'h1FF, {23'h0, page, 8'h00}, $sformatf("TABLE_ADDR wrap in page %0d", page));
+      core_write(REG_TABLE_DATA, values[2], "wrap write 3");
+      expect_read(REG_TABLE_ADDR, 32'h1FF, {23'h0, page, 8'h01}, $sformatf("TABLE_ADDR wrap in page %0d, next word", page));
+      core_write(REG_TABLE_DATA, values[3], "wrap write 4");
+
+      e.kind = EVENT_TABLE;
+      e.page = page;
+      e.name = "wrap";
+      e.row = 31;
+      e.word = 6;
+      e.data = values[0];
+      quiet_event(e);
+      e.word = 7;
+      e.data = values[1];
+      quiet_event(e);
+      e.row = 0;
+      e.word = 0;
+      e.data = values[2];
+      quiet_event(e);
+      e.word = 1;
+      e.data = values[3];
+      quiet_event(e);
+    endtask
+
+    // Every byte of the first and last rows of the active page
+    task wrap_probe(string label);
+      planned_hit_t plan [$];
+      longint at;
+      bit page;
+      page = state_model.active_page;
+      at = 0;
+      for (int column = 0; column < 32; column++) begin
+        table_cell_probe(0, 5'(column), state_model.distance[page][0][column], 0, at, next_time, plan);
+        table_cell_probe(31, 5'(column), state_model.distance[page][31][column], 0, at, next_time, plan);
+      end
+      send_plan(plan);
+      checkpoint(label);
+    endtask
+
     // Register map and response rules
     task run_registers();
       bit [31:0] data;
@@ -2694,9 +2745,9 @@
       int waits;
       bit [11:0] unmapped [7] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'hFFC};
       bit [11:0] counters [3] = '{REG_HIT_COUNT, REG_TRIGGER_COUNT, REG_PASS_COUNT};
+      bit [8:0] error_addresses [3] = '{9'h0FF, 9'h1FF, 9'h0A5};
       trig_config_t cfg;
       planned_hit_t plan [$];
-      longint at;
 
       ahb_noise = 1;
       expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
@@ -2760,35 +2811,23 @@
       if (data != 32'h123) fail($sformatf("pipelined read after write gave %h", data));
       write_config(default_config());
 
-      // TABLE_ADDR counts up after each TABLE_DATA write and wraps at nine bits
+      // TABLE_ADDR counts up after each TABLE_DATA write and wraps within its page
       random_content(content_a, 250);
       random_content(content_b, 250);
       load_page_quiet(0, content_a);
       load_page_quiet(1, content_b);
-      plain_write(REG_TABLE_ADDR, 32'h1FE);
-      core_write(REG_TABLE_DATA, 32'h1122_3344, "wrap write 1");
-      expect_read(REG_TABLE_ADDR, 32'h1FF, 32'h1FF, "TABLE_ADDR after one write");
-      core_write(REG_TABLE_DATA, 32'h5566_7788, "wrap write 2");
-      expect_read(REG_TABLE_ADDR, 32'h1FF, 32'h000, "TABLE_ADDR after the wrap");
-      core_write(REG_TABLE_DATA, 32'h99AA_BBCC, "wrap write 3");
-      begin
-        model_event_t e;
-        e.kind = EVENT_TABLE;
-        e.page = 1;
-        e.row = 31;
-        e.word = 6;
-        e.data = 32'h1122_3344;
-        e.name = "wrap";
-        quiet_event(e);
-        e.word = 7;
-        e.data = 32'h5566_7788;
-        quiet_event(e);
-        e.page = 0;
-        e.row = 0;
-        e.word = 0;
-        e.data = 32'h99AA_BBCC;
-        quiet_event(e);
+      page_wrap_writes(0, '{32'h0F1E_2D3C, 32'h4B5A_6978, 32'h8796_A5B4, 32'hC3D2_E1F0});
+      page_wrap_writes(1, '{32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC, 32'hDDEE_FF10});
+
+      // a refused size at a page end changes neither TABLE_ADDR nor the table
+      foreach (error_addresses[i]) begin
+        plain_write(REG_TABLE_ADDR, 32'(error_addresses[i]));
+        ahb_access(1, REG_TABLE_DATA, 32'h0, 3'b000, 2'b10, data, status, waits);
+        if (status != AHB_ERROR) fail($sformatf("byte write to TABLE_DATA at %h gave status %0d", error_addresses[i], status));
+        expect_read(REG_TABLE_ADDR, 32'h1FF, 32'(error_addresses[i]),
+                    $sformatf("TABLE_ADDR after an ERROR write at %h, refused size", error_addresses[i]));
       end
+
       cfg = default_config();
       cfg.majority = 2;
       cfg.gap = 0;
@@ -2798,19 +2837,11 @@
       check_window("table address wrap writes", 0);
       window_exact = 1;
       settle();
-      plan.delete();
-      at = 0;
-      for (int b = 0; b < 4; b++) table_cell_probe(0, 5'(b), state_model.distance[0][0][b], 0, at, next_time, plan);
-      send_plan(plan);
-      checkpoint("table address wrap, page 0");
+      wrap_probe("table after the wrap in page 0");
       quiet_page(1);
       check_window("page swap", 0);
       settle();
-      plan.delete();
-      at = 0;
-      for (int b = 24; b < 32; b++) table_cell_probe(31, 5'(b), state_model.distance[1][31][b], 0, at, next_time, plan);
-      send_plan(plan);
-      checkpoint("table address wrap, page 1");
+      wrap_probe("table after the wrap in page 1");
       expect_read(REG_STATUS, 32'h0000_000B, 32'hB, "STATUS on page 1");
 
       // accesses that need the core give ERROR while it is in reset
@@ -2823,6 +2854,14 @@
       expect_read(REG_STATUS, 32'h1, 32'h0, "STATUS core_ready in reset");
       reg_write(REG_TABLE_DATA, 32'h0, status);
       if (status != AHB_ERROR) fail($sformatf("TABLE_DATA with the core in reset gave status %0d", status));
+      foreach (error_addresses[i]) begin
+        plain_write(REG_TABLE_ADDR, 32'(error_addresses[i]));
+        reg_write(REG_TABLE_DATA, 32'h0, status);
+        if (status != AHB_ERROR)
+          fail($sformatf("TABLE_DATA at %h with the core in reset gave status %0d", error_addresses[i], status));
+        expect_read(REG_TABLE_ADDR, 32'h1FF, 32'(error_addresses[i]),
+                    $sformatf("TABLE_ADDR after an ERROR write at %h, core in reset", error_addresses[i]));
+      end
       reg_write(REG_PAGE, 32'h0, status);
       if (status != AHB_ERROR) fail($sformatf("PAGE write with the core in reset gave status %0d", status));
       reg_write(REG_APPLY, 32'h1, status);
