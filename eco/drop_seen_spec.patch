ECO 2: TOP_STATUS [8], drop seen, is 1 once a capture bank in stop mode has dropped a record since the last START or rst_bist_n (specification, model, testbench)

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -271,6 +271,9 @@
      - [0] capturing, [1] flushing the merge buffers, [2] a capture bank
        full, [3] a capture bank wrapped, [7:4] ``tile_busy`` of tiles 3 to
        0 as registered in the top
+
+       [8] drop seen: a capture bank in stop mode has dropped a record
+       since the last ``START``
    * - 0x01
      - ``CAPTURE_MODE``
      - RW
@@ -743,6 +746,15 @@
 bank has filled. Both are 0 after reset and are cleared with the flags by
 ``START``.
 
+``TOP_STATUS`` [8] is set when a bank in stop mode drops a record, on the
+same clock edge as the ``CAPTURE_DROPS`` counter that counts the drop, and
+it stays set until the next accepted ``START`` or ``rst_bist_n``. A
+``START`` or reset in the cycle that would set it wins, as it does for the
+counter. While no drop counter has wrapped, [8] is therefore 1 in exactly
+those cycles in which some ``CAPTURE_DROPS`` c is non-zero, and one read
+tells the host whether records were lost. A bank in wrap mode never drops
+and never sets [8]. Bits [31:9] read 0.
+
 Resets
 ------
 
--- a/tb/mbist_ref_pkg.sv
+++ b/tb/mbist_ref_pkg.sv
@@ -543,6 +543,47 @@
       if (filled) undecided = '0;
       return {28'd0, filled && wrap, filled && !wrap, 2'b00};
     endfunction
+
+    // TOP_STATUS [8] once capture has ended. A bank in stop mode drops
+    // what comes after its 256th entry. Repeats of a key further apart
+    // than the merge age and the spread each take an entry, as in
+    // build_expected, so more than 256 such entries make a drop, and 256
+    // failing reads or fewer can't. Between the two the merges decide, and
+    // such a bank is returned as undecided unless another bank has dropped.
+    function bit drop_seen_after(bit wrap, output logic [CAPTURE_BANKS-1:0] undecided);
+      longint      first[int];
+      int unsigned entries[CAPTURE_BANKS];
+      int unsigned reads[CAPTURE_BANKS];
+      bit          dropped;
+      foreach (reads[c]) begin
+        entries[c] = 0;
+        reads[c] = 0;
+      end
+      foreach (raw[t, b]) begin
+        foreach (raw[t][b][i]) begin
+          int     c;
+          int     key;
+          longint stamp;
+          c = capture_bank(t, b, record_address(raw[t][b][i]));
+          key = record_key(raw[t][b][i]);
+          stamp = longint'(record_stamp(raw[t][b][i]));
+          if (!first.exists(key) || stamp - first[key] > MERGE_AGE + arrival_spread) begin
+            first[key] = stamp;
+            entries[c]++;
+          end
+          reads[c]++;
+        end
+      end
+      dropped = 1'b0;
+      undecided = '0;
+      if (wrap) return 1'b0;
+      for (int c = 0; c < CAPTURE_BANKS; c++) begin
+        if (entries[c] > 256) dropped = 1'b1;
+        else if (reads[c] > 256) undecided[c] = 1'b1;
+      end
+      if (dropped) undecided = '0;
+      return dropped;
+    endfunction
   endclass
 
 endpackage
--- a/tb/mbist_tb.sv
+++ b/tb/mbist_tb.sv
@@ -123,6 +123,13 @@
   // Records last unloaded by check_capture, in entry order
   logic [127:0] captured[4][$];
 
+  // Drop seen as read since the last accepted START or rst_bist_n
+  bit       drop_status_read = 1'b0;
+  bit       drop_count_read = 1'b0;
+  bit [3:0] drop_zero_after = '0;
+  bit       drop_reported = 1'b0;
+  realtime  bist_fall_time = 0.0;
+
   // Placing a host command on a chosen clk_bist cycle
   real     host_pause_ns = 0.0;
   realtime bist_edge_time = 0.0;
@@ -207,6 +214,7 @@
       if (header[31:28] != opcode) fatal($sformatf("response header %08h answers opcode %0h, expected %0h", header, header[31:28], opcode));
       if (header[23:16] != 8'h00) fail($sformatf("response header %08h has nonzero bits 23:16", header));
       status = header[27:24];
+      if (opcode == OPCODE_START && status == STATUS_OK) forget_drop_reads();
       if (status > STATUS_BAD) fail($sformatf("response header %08h has an unknown status", header));
       if (status != STATUS_OK && header[15:0] != 16'd0) fail($sformatf("response header %08h has status %0d with a payload", header, status));
       for (int i = 0; i < int'(header[15:0]); i++) begin
@@ -249,6 +257,9 @@
         if (payload.size() != 1) fail($sformatf("READ %03h answered %0d payload words", address, payload.size()));
         else data = payload[0];
       end
+      if (status == STATUS_OK && address[11] && accept_time > bist_release_time && bist_fall_time < accept_time) begin
+        watch_drop_seen(address[7:0], data);
+      end
     endtask
 
     static task automatic read_tile(input int tile, input int number, output logic [31:0] data);
@@ -415,12 +426,62 @@
       logic [31:0] data;
       logic [31:0] value;
       logic [3:0]  undecided;
+      logic [3:0]  drop_undecided;
+      bit          dropped;
       value = model.top_status_after(capture_wrap, undecided);
+      dropped = model.drop_seen_after(capture_wrap, drop_undecided);
+      if (drop_undecided != 0) fail($sformatf("drop seen: %s: the model can't tell whether capture banks %04b drop", what, drop_undecided));
       if (undecided != 0) fail($sformatf("%s: the model can't tell whether capture banks %04b fill", what, undecided));
       read_top(TOP_STATUS, data);
+      // [8] is judged here, and the rest of the word below
+      if (data[8] != dropped) fail($sformatf("drop seen: %s: TOP_STATUS reads %08h, expected [8] = %0d from the model", what, data, dropped));
+      value[8] = data[8];
       if (data != value) fail($sformatf("%s: TOP_STATUS reads %08h, expected %08h with the capture summary", what, data, value));
     endtask
 
+    // Drop seen against the drop counters, on every top register read.
+    // Between one START or rst_bist_n and the next both only rise, and [8]
+    // is 1 in exactly the cycles in which some counter is non-zero, so no
+    // read may contradict one before it. A read whose header was taken
+    // before a reset is left out, and a contradiction is reported once.
+    static function automatic void forget_drop_reads();
+      drop_status_read = 1'b0;
+      drop_count_read = 1'b0;
+      drop_zero_after = '0;
+      drop_reported = 1'b0;
+    endfunction
+
+    static function automatic void drop_contradiction(string text);
+      if (!drop_reported) fail({"drop seen: ", text});
+      drop_reported = 1'b1;
+    endfunction
+
+    static function automatic void watch_drop_seen(logic [7:0] number, logic [31:0] data);
+      if (number == TOP_STATUS) begin
+        if (data[31:9] != 0) fail($sformatf("drop seen: TOP_STATUS reads %08h, with bits above 8", data));
+        if (data[8]) begin
+          drop_status_read = 1'b1;
+        end else if (drop_count_read) begin
+          drop_contradiction($sformatf("TOP_STATUS reads %08h after a CAPTURE_DROPS read non-zero", data));
+        end else if (drop_status_read) begin
+          drop_contradiction($sformatf("TOP_STATUS reads %08h, [8] fell without START or rst_bist_n", data));
+        end
+      end else if (number >= TOP_CAPTURE_DROPS && number < TOP_CAPTURE_DROPS + 4) begin
+        if (data != 0) begin
+          drop_count_read = 1'b1;
+        end else if (drop_status_read) begin
+          drop_zero_after[number - TOP_CAPTURE_DROPS] = 1'b1;
+          if (&drop_zero_after) drop_contradiction("every CAPTURE_DROPS reads 0 after TOP_STATUS [8] read 1");
+        end
+      end
+    endfunction
+
+    static task automatic expect_drop_seen(string what, bit value);
+      logic [31:0] data;
+      read_top(TOP_STATUS, data);
+      if (data[8] != value) fail($sformatf("drop seen: %s: TOP_STATUS reads %08h, expected [8] = %0d", what, data, value));
+    endtask
+
     static task automatic wait_bist_cycles(longint unsigned count);
       longint unsigned target;
       target = bist_cycles + count;
@@ -1528,14 +1589,21 @@
       wait_idle("stop mode");
       check_overflowed("stop mode");
       check_status_after("stop mode");
+      wait_bist_cycles(300);
+      plain_command(OPCODE_SNAPSHOT);
+      plain_command(OPCODE_STOP);
+      expect_drop_seen("stop mode, 300 cycles, SNAPSHOT and STOP later", 1'b1);
 
       set_capture_mode(1'b1);
       start_test();
       expect_summary("wrap mode after START", 1'b0, 1'b0);
+      expect_drop_seen("wrap mode after START", 1'b0);
       wait_idle("wrap mode");
       check_overflowed("wrap mode");
       check_status_after("wrap mode");
       fill_each_bank();
+      drop_each_bank();
+      drop_by_cycle();
     endtask
 
     // Each capture bank filled alone, in wrap and then in stop mode, so
@@ -1576,6 +1644,152 @@
       clear_faults();
     endtask
 
+    // A test that overfills capture bank c alone. The stuck cells of
+    // fill_each_bank are read twice, 256 cycles apart, so the bank takes
+    // 512 records, and drops from the second read element on.
+    static task automatic drop_setup(int capture);
+      tile_setting s;
+      s = write_then_read(1'b0);
+      s.bank_enable = 32'h1;
+      s.program_length = 3;
+      s.program_element[2] = element_word(1'b0, "r0");
+      configure_all(s);
+      clear_faults();
+      for (int t = 0; t < 4; t++) begin
+        for (int a = 0; a < 256; a++) begin
+          if (capture_bank(t, 0, a) == capture) plant(t, 0, a, 0, 1'b1);
+        end
+      end
+      model.run();
+    endtask
+
+    // Each capture bank dropping alone, so that each drop counter must
+    // reach [8] by itself, and one in wrap mode, which must leave it 0
+    static task automatic drop_each_bank();
+      logic [31:0] data;
+      for (int c = 0; c < 5; c++) begin
+        string what;
+        set_capture_mode(c == 4);
+        drop_setup(c % 4);
+        what = $sformatf("capture bank %0d overfilled alone in %s mode", c % 4, capture_wrap ? "wrap" : "stop");
+        start_test();
+        expect_drop_seen({what, ", after START"}, 1'b0);
+        wait_idle(what);
+        for (int k = 0; k < 4; k++) begin
+          read_top(TOP_CAPTURE_DROPS + k, data);
+          if ((data != 0) != (k == c)) fail($sformatf("drop seen: %s: CAPTURE_DROPS %0d is %0d", what, k, data));
+        end
+        check_status_after(what);
+      end
+      set_capture_mode(1'b0);
+      clear_faults();
+    endtask
+
+    // Offers word so that the clk_host edge at time_ps takes it, with
+    // clk_host paused ahead of that edge as in busy_by_cycle
+    static task automatic land_word(logic [31:0] word, longint time_ps, string what);
+      realtime falling;
+      longint  taken_ps;
+      forever begin
+        @(negedge clk_host);
+        falling = $realtime;
+        if (time_ps < longint'(falling * 1000.0) + 2000) fatal($sformatf("%s: the planned edge is already past", what));
+        if (time_ps < longint'(falling * 1000.0) + 6000) break;
+      end
+      #(0.1ns);
+      host_pause_ns = real'(time_ps) / 1000.0 - falling - host_period_ns * 0.5;
+      offer_now(word);
+      wait (!offering);
+      taken_ps = longint'(accept_time * 1000.0 + 0.5);
+      if (taken_ps > time_ps + 2 || taken_ps < time_ps - 2) fatal($sformatf("%s: word taken at %0.3f ns, planned %0.3f ns", what, accept_time, real'(time_ps) / 1000.0));
+    endtask
+
+    // START taken half a clk_bist period ahead of a rising edge, which is
+    // returned, so that every test started so runs alike cycle for cycle
+    static task automatic start_on_edge(string what, output longint edge_ps);
+      longint      period_ps;
+      longint      base_ps;
+      logic [3:0]  status;
+      logic [31:0] payload[$];
+      period_ps = longint'(bist_period_ns * 1000.0 + 0.5);
+      base_ps = longint'(bist_edge_time * 1000.0 + 0.5);
+      edge_ps = base_ps + ((longint'($realtime * 1000.0) + 8000 - base_ps) / period_ps) * period_ps;
+      land_word({OPCODE_START, 28'h0}, edge_ps - period_ps / 2, what);
+      receive_response(OPCODE_START, status, payload);
+      if (status != STATUS_OK) fatal($sformatf("%s: START answered status %0d", what, status));
+    endtask
+
+    // [8] rises on the edge on which CAPTURE_DROPS c first counts. Each
+    // test reads one register on cycle k after its START edge, one test
+    // per cycle as in busy_by_cycle: TOP_STATUS over the span, then
+    // CAPTURE_DROPS c over the same span. The last part moves a START up a
+    // cycle a test until it is taken, which puts it as close behind the
+    // last drops of the test before as the host can, and [8] must then
+    // read 0 with the counters.
+    static task automatic drop_by_cycle();
+      // At the run's 0.909 ns period CAPTURE_DROPS 2 first reads non-zero
+      // on cycle 533, and a START behind the test is first taken on cycle 790
+      localparam int CAPTURE = 2;
+      localparam int FIRST = 529;
+      localparam int LAST = 537;
+      localparam int CLOSE = 787;
+      logic [3:0]  status;
+      logic [31:0] payload[$];
+      logic [31:0] data;
+      string       status_pattern;
+      string       count_pattern;
+      longint      edge_ps;
+      longint      period_ps;
+      int          number;
+      bit          refused;
+
+      set_capture_mode(1'b0);
+      drop_setup(CAPTURE);
+      period_ps = longint'(bist_period_ns * 1000.0 + 0.5);
+      status_pattern = "";
+      count_pattern = "";
+      for (int pass = 0; pass < 2; pass++) begin
+        number = (pass == 0) ? TOP_STATUS : TOP_CAPTURE_DROPS + CAPTURE;
+        for (int k = FIRST; k <= LAST; k++) begin
+          start_on_edge("drop by cycle", edge_ps);
+          land_word({OPCODE_READ, 16'h0000, top_address(number)}, edge_ps + k * period_ps - period_ps / 2, "drop by cycle");
+          receive_response(OPCODE_READ, status, payload);
+          if (status != STATUS_OK || payload.size() != 1) fatal($sformatf("drop seen: by cycle: READ answered status %0d", status));
+          data = payload[0];
+          watch_drop_seen(8'(number), data);
+          if (pass == 0) status_pattern = {status_pattern, data[8] ? "1" : "0"};
+          else count_pattern = {count_pattern, (data != 0) ? "1" : "0"};
+          wait_idle("drop by cycle");
+        end
+      end
+      $display("drop by cycle: over cycles %0d to %0d after START, TOP_STATUS [8] %s, CAPTURE_DROPS %0d %s", FIRST, LAST,
+               status_pattern, CAPTURE, count_pattern);
+      if (count_pattern[0] != "0" || count_pattern[LAST - FIRST] != "1") fail($sformatf("drop seen: by cycle: the span misses the first drop (%s)", count_pattern));
+      if (status_pattern != count_pattern) fail($sformatf("drop seen: by cycle: TOP_STATUS [8] reads %s against CAPTURE_DROPS %0d %s", status_pattern, CAPTURE, count_pattern));
+
+      // START close behind the last drops
+      refused = 1'b0;
+      for (int k = CLOSE; ; k++) begin
+        start_on_edge("START behind drops", edge_ps);
+        land_word({OPCODE_START, 28'h0}, edge_ps + k * period_ps - period_ps / 2, "START behind drops");
+        receive_response(OPCODE_START, status, payload);
+        if (status == STATUS_OK) begin
+          $display("drop by cycle: START taken on cycle %0d after the START before, refused on the cycle before: %0d", k, refused);
+          if (!refused) fail($sformatf("drop seen: START on cycle %0d behind drops was taken at once, so it is not the closest", k));
+          expect_drop_seen("START close behind drops", 1'b0);
+          read_top(TOP_CAPTURE_DROPS + CAPTURE, data);
+          if (data != 0) fail($sformatf("drop seen: START close behind drops: CAPTURE_DROPS %0d is %0d", CAPTURE, data));
+          wait_idle("START close behind drops");
+          break;
+        end
+        if (status != STATUS_BUSY) fail($sformatf("drop seen: START behind drops answered status %0d", status));
+        if (k > CLOSE + 8) fatal("drop seen: START behind drops is still refused");
+        refused = 1'b1;
+        wait_idle("START behind drops");
+      end
+      clear_faults();
+    endtask
+
     static task automatic check_overflowed(string what);
       logic [31:0]     pointer;
       logic [31:0]     drops;
@@ -1854,6 +2068,33 @@
         expect_top(TOP_STATUS, 0, $sformatf("1 ns rst_bist_n pulse %0.2f ns after a clk_host edge", k * 0.5 + 0.05));
         expect_top(TOP_RUN_CYCLES, 0, $sformatf("1 ns rst_bist_n pulse %0.2f ns after a clk_host edge", k * 0.5 + 0.05));
       end
+
+      // A 1 ns pulse with [8] set and TOP_STATUS on the read mux. READs of
+      // TOP_STATUS from the release on keep it there, and the first that
+      // is answered must find [8] cleared.
+      drop_setup(1);
+      start_test();
+      wait_idle("drop seen before rst_bist_n");
+      expect_drop_seen("drop seen before rst_bist_n", 1'b1);
+      drive_bist_reset(1'b0);
+      #(1ns);
+      drive_bist_reset(1'b1);
+      offer_now({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
+      reset_model_setting();
+      capture_wrap = 1'b0;
+      for (int i = 0; ; i++) begin
+        receive_response(OPCODE_READ, status, payload);
+        if (status == STATUS_OK) begin
+          $display("rst_bist_n with drop seen: %0d READs of TOP_STATUS answered RESET after the release", i);
+          if (payload.size() != 1 || payload[0][8]) fail($sformatf("drop seen: first READ after rst_bist_n gives TOP_STATUS %08h", payload[0]));
+          break;
+        end
+        if (status != STATUS_RESET) fail($sformatf("drop seen: READ after rst_bist_n answered status %0d", status));
+        if (i == 20) fatal("drop seen: READs after rst_bist_n still answer RESET");
+        transmit_queue.push_back({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
+      end
+      check_reset_values("after rst_bist_n with drop seen");
+      clear_faults();
     endtask
 
     // The UNLOAD under way finishes with zero words and a RESET closing
@@ -2333,6 +2574,11 @@
 
   always @(posedge rst_bist_n) bist_release_time = $realtime;
 
+  always @(negedge rst_bist_n) begin
+    bist_fall_time = $realtime;
+    bench::forget_drop_reads();
+  end
+
   always @(posedge clk_host) begin
     host_cycles++;
     if (offering && host_in_valid && host_in_ready) accept_host_cycle = host_cycles;
