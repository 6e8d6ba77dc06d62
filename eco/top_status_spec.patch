ECO 1: TOP_STATUS [2] and [3] summarise the capture banks' full and wrapped flags (specification, model, testbench)

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -268,8 +268,9 @@
      - ``TOP_STATUS``
      - R
      - 0
-     - [0] capturing, [1] flushing the merge buffers, [7:4] ``tile_busy``
-       of tiles 3 to 0 as registered in the top
+     - [0] capturing, [1] flushing the merge buffers, [2] a capture bank
+       full, [3] a capture bank wrapped, [7:4] ``tile_busy`` of tiles 3 to
+       0 as registered in the top
    * - 0x01
      - ``CAPTURE_MODE``
      - RW
@@ -736,6 +737,12 @@
 written, a bank in stop mode drops further records and counts them, and a
 bank in wrap mode goes on at entry 0 and sets its wrapped flag.
 
+``TOP_STATUS`` [2] is 1 while the full flag of any bank is set
+(``CAPTURE_POINTER`` [8]), and [3] while the wrapped flag of any bank is
+set (``CAPTURE_POINTER`` [9]), so a single read tells the host whether a
+bank has filled. Both are 0 after reset and are cleared with the flags by
+``START``.
+
 Resets
 ------
 
--- a/tb/mbist_ref_pkg.sv
+++ b/tb/mbist_ref_pkg.sv
@@ -515,6 +515,34 @@
       foreach (expected[c]) total += expected[c].size();
       return total;
     endfunction
+
+    // TOP_STATUS once capture has ended, with [2] and [3] from the capture
+    // banks that the run filled. Every key takes at least one entry of its
+    // bank, so 256 keys fill the bank, and fewer than 256 failing reads
+    // can't. Between the two the merges decide, and such a bank is
+    // returned as undecided unless another bank has filled.
+    function logic [31:0] top_status_after(bit wrap, output logic [CAPTURE_BANKS-1:0] undecided);
+      bit          keys[CAPTURE_BANKS][int];
+      int unsigned reads[CAPTURE_BANKS];
+      bit          filled;
+      foreach (reads[c]) reads[c] = 0;
+      foreach (raw[t, b]) begin
+        foreach (raw[t][b][i]) begin
+          int c;
+          c = capture_bank(t, b, record_address(raw[t][b][i]));
+          keys[c][record_key(raw[t][b][i])] = 1'b1;
+          reads[c]++;
+        end
+      end
+      filled = 1'b0;
+      undecided = '0;
+      for (int c = 0; c < CAPTURE_BANKS; c++) begin
+        if (keys[c].size() >= 256) filled = 1'b1;
+        else if (reads[c] >= 256) undecided[c] = 1'b1;
+      end
+      if (filled) undecided = '0;
+      return {28'd0, filled && wrap, filled && !wrap, 2'b00};
+    endfunction
   endclass
 
 endpackage
--- a/tb/mbist_tb.sv
+++ b/tb/mbist_tb.sv
@@ -397,6 +397,26 @@
       plain_command(OPCODE_START);
     endtask
 
+    // Capture summary in TOP_STATUS: [2] a bank full, [3] a bank wrapped
+    static task automatic expect_summary(string what, bit wrapped, bit full);
+      logic [31:0] data;
+      read_top(TOP_STATUS, data);
+      if (data[3:2] != {wrapped, full}) begin
+        fail($sformatf("%s: TOP_STATUS reads %08h, expected capture summary wrapped %0d full %0d", what, data, wrapped, full));
+      end
+    endtask
+
+    // The whole word against the model, once capture has ended
+    static task automatic check_status_after(string what);
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [3:0]  undecided;
+      value = model.top_status_after(capture_wrap, undecided);
+      if (undecided != 0) fail($sformatf("%s: the model can't tell whether capture banks %04b fill", what, undecided));
+      read_top(TOP_STATUS, data);
+      if (data != value) fail($sformatf("%s: TOP_STATUS reads %08h, expected %08h with the capture summary", what, data, value));
+    endtask
+
     static task automatic wait_bist_cycles(longint unsigned count);
       longint unsigned target;
       target = bist_cycles + count;
@@ -676,10 +696,12 @@
       first_writes = top_capture_writes;
       plain_command(OPCODE_STOP);
       wait_idle("virus first pass");
+      expect_summary("virus first pass", 1'b1, 1'b0);
 
       // Second pass, window end
       start_test();
       start_cycle = accept_cycle;
+      expect_summary("virus second pass after START", 1'b0, 1'b0);
       while (bist_cycles < start_cycle + 1080) @(posedge clk_bist);
       plain_command(OPCODE_SNAPSHOT);
       snapshot_issued = accept_time;
@@ -750,6 +772,7 @@
         for (int b = 0; b < 4; b++) model.run_bank(t, b, longint'(tile_operations[t][b]));
       end
       model.raw_identities(table_raw);
+      check_status_after("virus");
       patterns = '{0, 0};
       for (int c = 0; c < 4; c++) begin
         read_top(TOP_CAPTURE_POINTER + c, data);
@@ -1316,6 +1339,7 @@
       configure_all(s);
       set_capture_mode(1'b0);
       run_and_check("256 records per capture bank", 4'b0000);
+      check_status_after("256 records per capture bank");
 
       s = new();
       s.algorithm = 5;
@@ -1323,13 +1347,56 @@
       configure_all(s);
       model.run();
       start_test();
+      expect_summary("stop mode after START", 1'b0, 1'b0);
       wait_idle("stop mode");
       check_overflowed("stop mode");
+      check_status_after("stop mode");
 
       set_capture_mode(1'b1);
       start_test();
+      expect_summary("wrap mode after START", 1'b0, 1'b0);
       wait_idle("wrap mode");
       check_overflowed("wrap mode");
+      check_status_after("wrap mode");
+      fill_each_bank();
+    endtask
+
+    // Each capture bank filled alone, in wrap and then in stop mode, so
+    // that each bank's flag must reach the summary by itself. A stuck cell
+    // at every address of bank 0 keyed to the capture bank gives it
+    // exactly 256 records and the others none.
+    static task automatic fill_each_bank();
+      tile_setting s;
+      logic [31:0] data;
+      logic [9:0]  filled;
+
+      s = write_then_read(1'b0);
+      s.bank_enable = 32'h1;
+      configure_all(s);
+      for (int wrap = 1; wrap >= 0; wrap--) begin
+        set_capture_mode(wrap[0]);
+        filled = capture_wrap ? 10'h200 : 10'h100;
+        for (int c = 0; c < 4; c++) begin
+          clear_faults();
+          for (int t = 0; t < 4; t++) begin
+            for (int a = 0; a < 256; a++) begin
+              if (capture_bank(t, 0, a) == c) plant(t, 0, a, 0, 1'b1);
+            end
+          end
+          model.run();
+          start_test();
+          expect_summary($sformatf("bank %0d alone after START", c), 1'b0, 1'b0);
+          wait_idle($sformatf("bank %0d alone", c));
+          for (int k = 0; k < 4; k++) begin
+            read_top(TOP_CAPTURE_POINTER + k, data);
+            if (data[9:0] != ((k == c) ? filled : 10'h000)) begin
+              fail($sformatf("bank %0d alone: CAPTURE_POINTER %0d reads %03h", c, k, data[9:0]));
+            end
+          end
+          check_status_after($sformatf("bank %0d alone", c));
+        end
+      end
+      clear_faults();
     endtask
 
     static task automatic check_overflowed(string what);
