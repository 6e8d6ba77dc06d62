`timescale 1ns/1ps

// Top-level testbench of mbist_top
module mbist_tb;

  import mbist_ref_pkg::*;

  // Packets
  localparam logic [3:0] OPCODE_WRITE    = 4'h1;
  localparam logic [3:0] OPCODE_READ     = 4'h2;
  localparam logic [3:0] OPCODE_UNLOAD   = 4'h3;
  localparam logic [3:0] OPCODE_START    = 4'h4;
  localparam logic [3:0] OPCODE_STOP     = 4'h5;
  localparam logic [3:0] OPCODE_SNAPSHOT = 4'h6;
  localparam logic [3:0] OPCODE_CLOSING  = 4'hE;

  localparam logic [3:0] STATUS_OK    = 4'd0;
  localparam logic [3:0] STATUS_BUSY  = 4'd1;
  localparam logic [3:0] STATUS_RESET = 4'd2;
  localparam logic [3:0] STATUS_BAD   = 4'd3;

  // Tile registers
  localparam int TILE_CONTROL         = 'h00;
  localparam int TILE_STATUS          = 'h01;
  localparam int TILE_ALGORITHM       = 'h02;
  localparam int TILE_BACKGROUNDS     = 'h03;
  localparam int TILE_BANK_ENABLE     = 'h04;
  localparam int TILE_MODE            = 'h05;
  localparam int TILE_WINDOW_ADDRESS  = 'h06;
  localparam int TILE_WINDOW_ELEMENT  = 'h07;
  localparam int TILE_PROGRAM_LENGTH  = 'h08;
  localparam int TILE_PROGRAM_ELEMENT = 'h10;
  localparam int TILE_STALL_CYCLES    = 'h20;
  localparam int TILE_BANK_OPERATIONS = 'h21;
  localparam int TILE_BANK_ACTIVE     = 'h25;
  localparam int TILE_SNAPSHOT_OFFSET = 'h10;

  // Top registers
  localparam int TOP_STATUS          = 'h00;
  localparam int TOP_CAPTURE_MODE    = 'h01;
  localparam int TOP_CAPTURE_POINTER = 'h04;
  localparam int TOP_CAPTURE_DROPS   = 'h08;
  localparam int TOP_CAPTURE_WRITES  = 'h0C;
  localparam int TOP_LINK_BEATS      = 'h10;
  localparam int TOP_FULL_CYCLES     = 'h14;
  localparam int TOP_FULL_RECORDS    = 'h15;
  localparam int TOP_RUN_CYCLES      = 'h16;
  localparam int TOP_MERGE_HITS      = 'h17;
  localparam int TOP_SNAPSHOT_OFFSET = 'h20;

  // Ports
  logic        clk_bist = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_bist_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;
  logic        host_in_valid = 1'b0;
  logic [31:0] host_in_data = '0;
  wire         host_in_ready;
  wire         host_out_valid;
  wire  [31:0] host_out_data;
  logic        host_out_ready = 1'b0;

  // Run settings
  string test_name = "";
  real   bist_period_ns = 0.909;
  real   host_period_ns = 4.0;
  real   host_phase_ns = 1.37;
  int    seed = 1;
  bit    gaps = 1'b0;
  real   watchdog_us = 400.0;

  int unsigned errors = 0;
  bit          capture_wrap = 1'b0;
  mbist_model  model = new();

  // Time keeping
  longint unsigned bist_cycles = 0;
  int unsigned     host_cycles = 0;
  int unsigned     accept_host_cycle = 0;
  realtime         bist_release_time = 0.0;

  // Host link, command side
  logic [31:0]     transmit_queue[$];
  bit              offering = 1'b0;
  int unsigned     words_accepted = 0;
  realtime         accept_time = 0.0;
  longint unsigned accept_cycle = 0;

  // Host link, response side
  logic [31:0] receive_queue[$];
  bit          ready_block = 1'b0;

  // Link rules
  bit          monitor_on = 1'b0;
  bit          out_waiting = 1'b0;
  logic [31:0] out_waiting_data = '0;
  realtime     host_reset_time = 0.0;
  int unsigned host_reset_cycle = 0;
  int unsigned host_reset_edges = 0;

  // Counters
  longint unsigned top_capture_writes[4];
  longint unsigned top_link_beats[4];
  longint unsigned top_full_cycles;
  longint unsigned top_full_records;
  longint unsigned top_run_cycles;
  longint unsigned top_merge_hits;
  longint unsigned tile_stall[4];
  longint unsigned tile_operations[4][4];
  longint unsigned tile_active[4][4];

  // Snapshot values kept across a test
  longint unsigned kept_stall[4];
  longint unsigned kept_operations[4][4];
  longint unsigned kept_active[4][4];
  longint unsigned kept_writes[4];
  longint unsigned kept_run;

  // Records last unloaded by check_capture, in entry order
  logic [127:0] captured[4][$];

  // Drop seen as read since the last accepted START or rst_bist_n
  bit       drop_status_read = 1'b0;
  bit       drop_count_read = 1'b0;
  bit [3:0] drop_zero_after = '0;
  bit       drop_reported = 1'b0;
  realtime  bist_fall_time = 0.0;

  // Placing a host command on a chosen clk_bist cycle
  real     host_pause_ns = 0.0;
  realtime bist_edge_time = 0.0;

  // Port drivers. Verilator does not always carry a port written from
  // class code into the design's combinational logic, so the class only
  // sets levels and fires an event, and these blocks drive the ports.
  logic        rst_bist_level = 1'b0;
  logic        rst_host_level = 1'b0;
  logic [31:0] offer_word = '0;
  event        reset_event;
  event        offer_event;
  event        abort_event;

  // Bench steps. They are static class methods because Verilator inlines
  // every call of a module task, which makes the build far too slow.
  class bench;

    static task automatic drive_bist_reset(logic level);
      rst_bist_level = level;
      -> reset_event;
      #0;
    endtask

    static task automatic drive_host_reset(logic level);
      rst_host_level = level;
      -> reset_event;
      #0;
    endtask

    // Reports
    static function automatic void fail(string text);
      errors++;
      if (errors <= 40) $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, text);
      if (errors == 40) $display("BENCH FAIL further errors not shown");
    endfunction

    static task automatic finish_run();
      if (errors == 0) begin
        $display("%s: done at %0.1f ns", test_name, $realtime);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endtask

    static task automatic fatal(string text);
      fail(text);
      finish_run();
    endtask

    // Offers a word at once, for an access right at a reset release
    static task automatic offer_now(logic [31:0] word);
      offer_word = word;
      -> offer_event;
      #0;
    endtask

    static task automatic abort_transmit();
      transmit_queue.delete();
      -> abort_event;
      #0;
    endtask

    static task automatic receive_word(output logic [31:0] word);
      int waited;
      waited = 0;
      while (receive_queue.size() == 0) begin
        @(posedge clk_host);
        waited++;
        if (waited > 6000) fatal("no response word within 6000 clk_host cycles");
      end
      word = receive_queue.pop_front();
    endtask

    static task automatic receive_response(input logic [3:0] opcode, output logic [3:0] status, ref logic [31:0] payload[$]);
      logic [31:0] header;
      logic [31:0] word;
      payload.delete();
      receive_word(header);
      if (header[31:28] != opcode) fatal($sformatf("response header %08h answers opcode %0h, expected %0h", header, header[31:28], opcode));
      if (header[23:16] != 8'h00) fail($sformatf("response header %08h has nonzero bits 23:16", header));
      status = header[27:24];
      if (opcode == OPCODE_START && status == STATUS_OK) forget_drop_reads();
      if (status > STATUS_BAD) fail($sformatf("response header %08h has an unknown status", header));
      if (status != STATUS_OK && header[15:0] != 16'd0) fail($sformatf("response header %08h has status %0d with a payload", header, status));
      for (int i = 0; i < int'(header[15:0]); i++) begin
        receive_word(word);
        payload.push_back(word);
      end
    endtask

    // Commands
    static function automatic logic [11:0] tile_address(int tile, int number);
      return {1'b0, 1'b0, 2'(tile), 8'(number)};
    endfunction

    static function automatic logic [11:0] broadcast_address(int number);
      return {1'b0, 1'b1, 2'b00, 8'(number)};
    endfunction

    static function automatic logic [11:0] top_address(int number);
      return {1'b1, 3'b000, 8'(number)};
    endfunction

    static task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] expect_status = STATUS_OK);
      logic [3:0]  status;
      logic [31:0] payload[$];
      transmit_queue.push_back({OPCODE_WRITE, 16'h0000, address});
      transmit_queue.push_back(data);
      receive_response(OPCODE_WRITE, status, payload);
      if (status != expect_status) fail($sformatf("WRITE %03h = %08h answered status %0d, expected %0d", address, data, status, expect_status));
      if (payload.size() != 0) fail($sformatf("WRITE %03h answered %0d payload words", address, payload.size()));
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [3:0] expect_status = STATUS_OK);
      logic [3:0]  status;
      logic [31:0] payload[$];
      data = '0;
      transmit_queue.push_back({OPCODE_READ, 16'h0000, address});
      receive_response(OPCODE_READ, status, payload);
      if (status != expect_status) fail($sformatf("READ %03h answered status %0d, expected %0d", address, status, expect_status));
      if (status == STATUS_OK) begin
        if (payload.size() != 1) fail($sformatf("READ %03h answered %0d payload words", address, payload.size()));
        else data = payload[0];
      end
      if (status == STATUS_OK && address[11] && accept_time > bist_release_time && bist_fall_time < accept_time) begin
        watch_drop_seen(address[7:0], data);
      end
    endtask

    static task automatic read_tile(input int tile, input int number, output logic [31:0] data);
      read_register(tile_address(tile, number), data);
    endtask

    static task automatic read_top(input int number, output logic [31:0] data);
      read_register(top_address(number), data);
    endtask

    static task automatic expect_tile(int tile, int number, logic [31:0] value, string what);
      logic [31:0] data;
      read_tile(tile, number, data);
      if (data != value) fail($sformatf("%s: tile %0d register %02h reads %08h, expected %08h", what, tile, number, data, value));
    endtask

    static task automatic expect_top(int number, logic [31:0] value, string what);
      logic [31:0] data;
      read_top(number, data);
      if (data != value) fail($sformatf("%s: top register %02h reads %08h, expected %08h", what, number, data, value));
    endtask

    static task automatic plain_command(logic [3:0] opcode, logic [3:0] expect_status = STATUS_OK);
      logic [3:0]  status;
      logic [31:0] payload[$];
      transmit_queue.push_back({opcode, 28'h0});
      receive_response(opcode, status, payload);
      if (status != expect_status) fail($sformatf("command %0h answered status %0d, expected %0d", opcode, status, expect_status));
      if (payload.size() != 0) fail($sformatf("command %0h answered %0d payload words", opcode, payload.size()));
    endtask

    static function automatic logic [31:0] unload_header(int bank, int first, int count);
      return {OPCODE_UNLOAD, 2'b00, 2'(bank), 8'(first), 7'b0, 9'(count)};
    endfunction

    // Records of an UNLOAD response, with the header's status
    static task automatic receive_unload(input int count, output logic [3:0] status, ref logic [127:0] records[$],
                                  output logic [3:0] closing_status, output int closing_count);
      logic [31:0] payload[$];
      records.delete();
      closing_status = STATUS_OK;
      closing_count = 0;
      receive_response(OPCODE_UNLOAD, status, payload);
      if (status != STATUS_OK) return;
      if (payload.size() != 4 * count + 1) begin
        fail($sformatf("UNLOAD of %0d records answered %0d words", count, payload.size()));
        return;
      end
      for (int i = 0; i < count; i++) begin
        records.push_back({payload[4*i], payload[4*i+1], payload[4*i+2], payload[4*i+3]});
      end
      if (payload[4*count][31:28] != OPCODE_CLOSING) fail($sformatf("UNLOAD closing word %08h lacks 0xE", payload[4*count]));
      closing_status = payload[4*count][27:24];
      closing_count = int'(payload[4*count][15:0]);
    endtask

    static task automatic unload(input int bank, input int first, input int count, ref logic [127:0] records[$]);
      logic [3:0] status;
      logic [3:0] closing_status;
      int         closing_count;
      transmit_queue.push_back(unload_header(bank, first, count));
      receive_unload(count, status, records, closing_status, closing_count);
      if (status != STATUS_OK) fail($sformatf("UNLOAD of bank %0d answered status %0d", bank, status));
      else if (closing_status != STATUS_OK || closing_count != count) begin
        fail($sformatf("UNLOAD of %0d records of bank %0d closed with status %0d and count %0d", count, bank, closing_status, closing_count));
      end
    endtask

    // Configuration
    static task automatic configure_tile(int tile, tile_setting s, bit broadcast = 1'b0);
      logic [11:0] base;
      tile_setting now;
      now = model.setting[tile];
      base = broadcast ? broadcast_address(0) : tile_address(tile, 0);
      if (s.algorithm != now.algorithm) write_register(base | TILE_ALGORITHM, s.algorithm);
      if (s.backgrounds != now.backgrounds) write_register(base | TILE_BACKGROUNDS, s.backgrounds);
      if (s.bank_enable != now.bank_enable) write_register(base | TILE_BANK_ENABLE, s.bank_enable);
      if (s.mode != now.mode) write_register(base | TILE_MODE, s.mode);
      if (s.window_address != now.window_address) write_register(base | TILE_WINDOW_ADDRESS, s.window_address);
      if (s.window_element != now.window_element) write_register(base | TILE_WINDOW_ELEMENT, s.window_element);
      if (s.program_length != now.program_length) write_register(base | TILE_PROGRAM_LENGTH, s.program_length);
      for (int e = 0; e < 8; e++) begin
        if (s.program_element[e] != now.program_element[e]) write_register(base | 12'(TILE_PROGRAM_ELEMENT + e), s.program_element[e]);
      end
      if (broadcast) begin
        for (int t = 0; t < TILES; t++) model.setting[t].copy_from(s);
      end else begin
        model.setting[tile].copy_from(s);
      end
    endtask

    // Broadcast writes only where every tile needs the same change
    static task automatic configure_all(tile_setting s);
      bit same;
      same = 1'b1;
      for (int t = 1; t < TILES; t++) begin
        same &= model.setting[t].algorithm == model.setting[0].algorithm;
        same &= model.setting[t].backgrounds == model.setting[0].backgrounds;
        same &= model.setting[t].bank_enable == model.setting[0].bank_enable;
        same &= model.setting[t].mode == model.setting[0].mode;
        same &= model.setting[t].window_address == model.setting[0].window_address;
        same &= model.setting[t].window_element == model.setting[0].window_element;
        same &= model.setting[t].program_length == model.setting[0].program_length;
        same &= model.setting[t].program_element == model.setting[0].program_element;
      end
      if (same) begin
        configure_tile(0, s, 1'b1);
      end else begin
        for (int t = 0; t < TILES; t++) configure_tile(t, s);
      end
    endtask

    static task automatic set_capture_mode(bit wrap);
      write_register(top_address(TOP_CAPTURE_MODE), 32'(wrap));
      capture_wrap = wrap;
    endtask

    static function automatic string collar_name(int tile, int bank);
      return $sformatf("u_tile_%0d.u_collar_%0d.", tile, bank);
    endfunction

    static function automatic void plant(int tile, int bank, int address, int bit_index, bit value);
      sram_fault_pkg::plant(collar_name(tile, bank), address, bit_index, value);
      model.plant(tile, bank, address, bit_index, value);
    endfunction

    static function automatic void clear_faults();
      sram_fault_pkg::clear_all();
      model.clear_faults();
    endfunction

    static function automatic void reset_model_setting();
      for (int t = 0; t < TILES; t++) model.setting[t] = new();
    endfunction

    // Capture activity
    static task automatic wait_idle(string what, int limit = 3000);
      logic [31:0] data;
      for (int i = 0; i < limit; i++) begin
        read_top(TOP_STATUS, data);
        if (!data[0]) begin
          if (data[1]) fail($sformatf("%s: TOP_STATUS %08h shows flushing after capture ended", what, data));
          return;
        end
      end
      fatal($sformatf("%s: still capturing after %0d status reads", what, limit));
    endtask

    static task automatic start_test();
      plain_command(OPCODE_START);
    endtask

    // Capture summary in TOP_STATUS: [2] a bank full, [3] a bank wrapped
    static task automatic expect_summary(string what, bit wrapped, bit full);
      logic [31:0] data;
      read_top(TOP_STATUS, data);
      if (data[3:2] != {wrapped, full}) begin
        fail($sformatf("%s: TOP_STATUS reads %08h, expected capture summary wrapped %0d full %0d", what, data, wrapped, full));
      end
    endtask

    // The whole word against the model, once capture has ended
    static task automatic check_status_after(string what);
      logic [31:0] data;
      logic [31:0] value;
      logic [3:0]  undecided;
      logic [3:0]  drop_undecided;
      bit          dropped;
      value = model.top_status_after(capture_wrap, undecided);
      dropped = model.drop_seen_after(capture_wrap, drop_undecided);
      if (drop_undecided != 0) fail($sformatf("drop seen: %s: the model can't tell whether capture banks %04b drop", what, drop_undecided));
      if (undecided != 0) fail($sformatf("%s: the model can't tell whether capture banks %04b fill", what, undecided));
      read_top(TOP_STATUS, data);
      // [8] is judged here, and the rest of the word below
      if (data[8] != dropped) fail($sformatf("drop seen: %s: TOP_STATUS reads %08h, expected [8] = %0d from the model", what, data, dropped));
      value[8] = data[8];
      if (data != value) fail($sformatf("%s: TOP_STATUS reads %08h, expected %08h with the capture summary", what, data, value));
    endtask

    // Drop seen against the drop counters, on every top register read.
    // Between one START or rst_bist_n and the next both only rise, and [8]
    // is 1 in exactly the cycles in which some counter is non-zero, so no
    // read may contradict one before it. A read whose header was taken
    // before a reset is left out, and a contradiction is reported once.
    static function automatic void forget_drop_reads();
      drop_status_read = 1'b0;
      drop_count_read = 1'b0;
      drop_zero_after = '0;
      drop_reported = 1'b0;
    endfunction

    static function automatic void drop_contradiction(string text);
      if (!drop_reported) fail({"drop seen: ", text});
      drop_reported = 1'b1;
    endfunction

    static function automatic void watch_drop_seen(logic [7:0] number, logic [31:0] data);
      if (number == TOP_STATUS) begin
        if (data[31:9] != 0) fail($sformatf("drop seen: TOP_STATUS reads %08h, with bits above 8", data));
        if (data[8]) begin
          drop_status_read = 1'b1;
        end else if (drop_count_read) begin
          drop_contradiction($sformatf("TOP_STATUS reads %08h after a CAPTURE_DROPS read non-zero", data));
        end else if (drop_status_read) begin
          drop_contradiction($sformatf("TOP_STATUS reads %08h, [8] fell without START or rst_bist_n", data));
        end
      end else if (number >= TOP_CAPTURE_DROPS && number < TOP_CAPTURE_DROPS + 4) begin
        if (data != 0) begin
          drop_count_read = 1'b1;
        end else if (drop_status_read) begin
          drop_zero_after[number - TOP_CAPTURE_DROPS] = 1'b1;
          if (&drop_zero_after) drop_contradiction("every CAPTURE_DROPS reads 0 after TOP_STATUS [8] read 1");
        end
      end
    endfunction

    static task automatic expect_drop_seen(string what, bit value);
      logic [31:0] data;
      read_top(TOP_STATUS, data);
      if (data[8] != value) fail($sformatf("drop seen: %s: TOP_STATUS reads %08h, expected [8] = %0d", what, data, value));
    endtask

    static task automatic wait_bist_cycles(longint unsigned count);
      longint unsigned target;
      target = bist_cycles + count;
      while (bist_cycles < target) @(posedge clk_bist);
    endtask

    static task automatic read_counters(bit snapshot);
      logic [31:0] data;
      int top_offset;
      int tile_offset;
      top_offset = snapshot ? TOP_SNAPSHOT_OFFSET : 0;
      tile_offset = snapshot ? TILE_SNAPSHOT_OFFSET : 0;
      for (int c = 0; c < 4; c++) begin
        read_top(TOP_CAPTURE_WRITES + c + top_offset, data);
        top_capture_writes[c] = data;
      end
      for (int t = 0; t < 4; t++) begin
        read_top(TOP_LINK_BEATS + t + top_offset, data);
        top_link_beats[t] = data;
      end
      read_top(TOP_FULL_CYCLES + top_offset, data);
      top_full_cycles = data;
      read_top(TOP_FULL_RECORDS + top_offset, data);
      top_full_records = data;
      read_top(TOP_RUN_CYCLES + top_offset, data);
      top_run_cycles = data;
      read_top(TOP_MERGE_HITS + top_offset, data);
      top_merge_hits = data;
      for (int t = 0; t < 4; t++) begin
        read_tile(t, TILE_STALL_CYCLES + tile_offset, data);
        tile_stall[t] = data;
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_OPERATIONS + b + tile_offset, data);
          tile_operations[t][b] = data;
          read_tile(t, TILE_BANK_ACTIVE + b + tile_offset, data);
          tile_active[t][b] = data;
        end
      end
    endtask

    // Checks after a test that ended by itself
    static task automatic check_counters(string what, bit [3:0] no_hold_tiles);
      logic [31:0] data;
      read_counters(1'b0);
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          if (tile_operations[t][b] != model.operations[t][b]) begin
            fail($sformatf("%s: tile %0d bank %0d BANK_OPERATIONS %0d, expected %0d", what, t, b, tile_operations[t][b], model.operations[t][b]));
          end
          if (tile_active[t][b] != tile_operations[t][b]) begin
            fail($sformatf("%s: tile %0d bank %0d BANK_ACTIVE_CYCLES %0d differs from BANK_OPERATIONS %0d", what, t, b, tile_active[t][b], tile_operations[t][b]));
          end
        end
        if (top_link_beats[t] != model.raw_count(t)) begin
          fail($sformatf("%s: LINK_BEATS %0d is %0d, expected %0d", what, t, top_link_beats[t], model.raw_count(t)));
        end
        if (no_hold_tiles[t] && tile_stall[t] != 0) fail($sformatf("%s: tile %0d STALL_CYCLES %0d with sparse fails", what, t, tile_stall[t]));
      end
      for (int c = 0; c < 4; c++) begin
        if (top_capture_writes[c] != model.expected[c].size()) begin
          fail($sformatf("%s: CAPTURE_WRITES %0d is %0d, expected %0d", what, c, top_capture_writes[c], model.expected[c].size()));
        end
        read_top(TOP_CAPTURE_DROPS + c, data);
        if (data != 0) fail($sformatf("%s: CAPTURE_DROPS %0d is %0d", what, c, data));
      end
      if (top_merge_hits != model.merge_hits) fail($sformatf("%s: MERGE_HITS %0d, expected %0d", what, top_merge_hits, model.merge_hits));
      if (top_full_records > 4 * top_full_cycles) fail($sformatf("%s: FULL_RECORDS %0d above four per FULL_CYCLES %0d", what, top_full_records, top_full_cycles));
    endtask

    // Multiset compare of one capture bank
    static function automatic int compare_records(string what, int capture, logic [127:0] seen[$], logic [127:0] wanted[$]);
      logic [127:0] pending[logic [35:0]];
      int mismatches;
      mismatches = 0;
      foreach (wanted[i]) pending[record_identity(wanted[i])] = wanted[i];
      foreach (seen[i]) begin
        logic [35:0] identity;
        identity = record_identity(seen[i]);
        if (!pending.exists(identity)) begin
          fail($sformatf("%s: capture bank %0d entry %0d unexpected: %s", what, capture, i, record_text(seen[i])));
          mismatches++;
        end else begin
          if (pending[identity] != seen[i]) begin
            fail($sformatf("%s: capture bank %0d entry %0d is %s, expected %s", what, capture, i, record_text(seen[i]), record_text(pending[identity])));
            mismatches++;
          end
          pending.delete(identity);
        end
      end
      foreach (pending[identity]) begin
        fail($sformatf("%s: capture bank %0d lacks %s", what, capture, record_text(pending[identity])));
        mismatches++;
      end
      return mismatches;
    endfunction

    // Entries are written oldest first and one tile's records keep their
    // order into a capture bank, so the records of one bank of one tile
    // appear in stamp order
    static function automatic void check_order(string what, int capture, logic [127:0] records[$]);
      longint last[16];
      foreach (last[i]) last[i] = -1;
      foreach (records[i]) begin
        int source;
        source = 4 * record_tile(records[i]) + record_bank(records[i]);
        if (longint'(record_stamp(records[i])) <= last[source]) begin
          fail($sformatf("%s: capture bank %0d entry %0d is out of order: %s", what, capture, i, record_text(records[i])));
        end
        last[source] = longint'(record_stamp(records[i]));
      end
    endfunction

    // Unloads every capture bank and compares it with the model
    static task automatic check_capture(string what, bit [3:0] no_hold_tiles, bit counters = 1'b1);
      logic [31:0]  data;
      logic [127:0] records[$];
      model.build_expected();
      if (model.ambiguous != 0) begin
        foreach (model.notes[i]) fail($sformatf("%s: model: %s", what, model.notes[i]));
        fail($sformatf("%s: the model can't decide %0d merges, so the case needs other faults", what, model.ambiguous));
      end
      for (int c = 0; c < 4; c++) begin
        int count;
        count = model.expected[c].size();
        if (count > 256) fatal($sformatf("%s: %0d records expected in capture bank %0d", what, count, c));
        read_top(TOP_CAPTURE_POINTER + c, data);
        if (data[7:0] != 8'(count) || data[8] != (count == 256 && !capture_wrap) || data[9] != (count == 256 && capture_wrap)) begin
          fail($sformatf("%s: CAPTURE_POINTER %0d reads %03h after %0d records", what, c, data[9:0], count));
        end
        captured[c].delete();
        if (count > 0) begin
          unload(c, 0, count, records);
          void'(compare_records(what, c, records, model.expected[c]));
          check_order(what, c, records);
          captured[c] = records;
        end
      end
      if (counters) check_counters(what, no_hold_tiles);
      $display("%s: %0d failing reads, %0d records in the capture banks (%0d, %0d, %0d, %0d)", what, model.raw_count(),
               model.expected_total(), model.expected[0].size(), model.expected[1].size(), model.expected[2].size(),
               model.expected[3].size());
    endtask

    static task automatic run_and_check(string what, bit [3:0] no_hold_tiles);
      model.run();
      start_test();
      wait_idle(what);
      check_capture(what, no_hold_tiles);
    endtask

    // Resets
    static task automatic reset_both();
      monitor_on = 1'b0;
      drive_bist_reset(1'b0);
      drive_host_reset(1'b0);
      abort_transmit();
      #(40ns);
      drive_bist_reset(1'b1);
      #(3.1ns);
      drive_host_reset(1'b1);
      receive_queue.delete();
      reset_model_setting();
      capture_wrap = 1'b0;
      wait_ready_after_bist_reset("power-on reset", $realtime);
      monitor_on = 1'b1;
    endtask

    static task automatic wait_ready_after_bist_reset(string what, realtime from_time = -1.0);
      realtime     release_time;
      logic [3:0]  status;
      logic [31:0] payload[$];
      release_time = (from_time < 0.0) ? bist_release_time : from_time;
      for (int i = 0; i < 20; i++) begin
        transmit_queue.push_back({OPCODE_READ, 16'h0000, top_address(TOP_CAPTURE_MODE)});
        receive_response(OPCODE_READ, status, payload);
        if (status == STATUS_OK) begin
          $display("%s: %0d commands answered RESET after the release", what, i);
          return;
        end
        if (status != STATUS_RESET) fail($sformatf("%s: READ answered status %0d after rst_bist_n rose", what, status));
        if (accept_time - release_time > 8 * bist_period_ns + 4 * host_period_ns) begin
          fail($sformatf("%s: READ accepted %0.1f ns after rst_bist_n rose still answered RESET", what, accept_time - release_time));
        end
      end
      fatal($sformatf("%s: commands still answer RESET", what));
    endtask

    // Register values after rst_bist_n
    static task automatic check_reset_values(string what);
      for (int t = 0; t < 4; t++) begin
        expect_tile(t, TILE_STATUS, 32'(t) << 8, what);
        expect_tile(t, TILE_ALGORITHM, 0, what);
        expect_tile(t, TILE_BACKGROUNDS, 32'h01, what);
        expect_tile(t, TILE_BANK_ENABLE, 32'h0F, what);
        expect_tile(t, TILE_MODE, 0, what);
        expect_tile(t, TILE_WINDOW_ADDRESS, 32'hFF00, what);
        expect_tile(t, TILE_WINDOW_ELEMENT, 32'hF0, what);
        expect_tile(t, TILE_PROGRAM_LENGTH, 0, what);
        expect_tile(t, TILE_PROGRAM_ELEMENT + t, 0, what);
        expect_tile(t, TILE_STALL_CYCLES, 0, what);
        expect_tile(t, TILE_BANK_OPERATIONS + t, 0, what);
        expect_tile(t, TILE_BANK_ACTIVE + 3 - t, 0, what);
        expect_tile(t, TILE_STALL_CYCLES + TILE_SNAPSHOT_OFFSET, 0, what);
      end
      expect_top(TOP_STATUS, 0, what);
      expect_top(TOP_CAPTURE_MODE, 0, what);
      for (int c = 0; c < 4; c++) begin
        expect_top(TOP_CAPTURE_POINTER + c, 0, what);
        expect_top(TOP_CAPTURE_DROPS + c, 0, what);
        expect_top(TOP_CAPTURE_WRITES + c, 0, what);
        expect_top(TOP_LINK_BEATS + c, 0, what);
      end
      expect_top(TOP_FULL_CYCLES, 0, what);
      expect_top(TOP_FULL_RECORDS, 0, what);
      expect_top(TOP_RUN_CYCLES, 0, what);
      expect_top(TOP_MERGE_HITS, 0, what);
      expect_top(TOP_RUN_CYCLES + TOP_SNAPSHOT_OFFSET, 0, what);
    endtask

    // Common settings
    static function automatic tile_setting write_then_read(bit down);
      tile_setting s;
      s = new();
      s.algorithm = 8;
      s.program_length = 2;
      s.program_element[0] = element_word(1'b0, "w0");
      s.program_element[1] = element_word(down, "r0");
      return s;
    endfunction

    // Power virus: all banks run March C- on one background, forced fail on
    // even addresses, in loop mode. The counters at the window start come
    // from a first pass and those at the window end from a second, because
    // reading them takes longer than the window lasts. The passes behave
    // alike cycle for cycle, since each starts from empty buffers.
    static task automatic test_virus();
      tile_setting     s;
      logic [31:0]     data;
      longint unsigned start_cycle;
      longint unsigned start_run;
      longint unsigned end_run;
      longint unsigned window;
      longint unsigned first_stall[4];
      longint unsigned first_operations[4][4];
      longint unsigned first_link[4];
      longint unsigned first_writes[4];
      longint unsigned lowest_ops;
      longint unsigned records_rate;
      realtime         snapshot_issued;
      realtime         snapshot_answered;
      real             fraction;
      real             lowest_issue;
      longint          power_from;
      longint          power_to;
      logic [127:0]    table_raw[logic [35:0]];
      logic [127:0]    records[$];
      int              patterns[2];

      s = new();
      s.algorithm = 5;
      s.backgrounds = 32'h01;
      s.bank_enable = 32'hF;
      s.mode = 32'h7;
      configure_all(s);
      set_capture_mode(1'b1);

      // First pass, window start
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 300) @(posedge clk_bist);
      plain_command(OPCODE_SNAPSHOT);
      read_counters(1'b1);
      start_run = top_run_cycles;
      first_stall = tile_stall;
      first_operations = tile_operations;
      first_link = top_link_beats;
      first_writes = top_capture_writes;
      plain_command(OPCODE_STOP);
      wait_idle("virus first pass");
      expect_summary("virus first pass", 1'b1, 1'b0);

      // Second pass, window end
      start_test();
      start_cycle = accept_cycle;
      expect_summary("virus second pass after START", 1'b0, 1'b0);
      while (bist_cycles < start_cycle + 1080) @(posedge clk_bist);
      plain_command(OPCODE_SNAPSHOT);
      snapshot_issued = accept_time;
      snapshot_answered = $realtime;
      read_counters(1'b1);
      end_run = top_run_cycles;
      window = end_run - start_run;
      $display("virus window: RUN_CYCLES %0d to %0d", start_run, end_run);
      if (start_run < 280 || end_run > 1140 || end_run < start_run + 500) begin
        fail($sformatf("virus window %0d to %0d leaves cycles 256 to 1152", start_run, end_run));
        window = (end_run > start_run) ? end_run - start_run : 1;
      end

      // Fractions over the window
      lowest_issue = 1.0;
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          fraction = real'(tile_operations[t][b] - first_operations[t][b]) / real'(window);
          if (fraction < lowest_issue) lowest_issue = fraction;
          if (fraction < 0.98 || fraction > 1.0) fail($sformatf("virus: tile %0d bank %0d issues in %0.4f of the window", t, b, fraction));
        end
        fraction = real'(tile_stall[t] - first_stall[t]) / real'(window);
        $display("FIGURE held_fraction_tile%0d %0.4f", t, fraction);
        if (fraction > 0.02) fail($sformatf("virus: tile %0d held in %0.4f of the window", t, fraction));
        fraction = real'(top_link_beats[t] - first_link[t]) / real'(window);
        $display("FIGURE busy_fraction_link%0d %0.4f", t, fraction);
        if (fraction < 0.98 || fraction > 1.0) fail($sformatf("virus: link %0d busy in %0.4f of the window", t, fraction));
      end
      for (int c = 0; c < 4; c++) begin
        fraction = real'(top_capture_writes[c] - first_writes[c]) / real'(window);
        $display("FIGURE write_fraction_capture%0d %0.4f", c, fraction);
        if (fraction < 0.98 || fraction > 1.0) fail($sformatf("virus: capture bank %0d written in %0.4f of the window", c, fraction));
      end
      $display("FIGURE issue_fraction_lowest %0.4f", lowest_issue);
      power_from = longint'($ceil(snapshot_answered - real'(window) * bist_period_ns));
      power_to = longint'($floor(snapshot_issued));
      $display("FIGURE virus_from_ns %0d", power_from);
      $display("FIGURE virus_to_ns %0d", power_to);
      if (real'(power_to - power_from) < 0.8 * real'(window) * bist_period_ns) begin
        fail($sformatf("virus: power window %0d to %0d ns is too short", power_from, power_to));
      end

      // Through the read-only elements and a second loop, then stop
      while (bist_cycles < start_cycle + 6000) @(posedge clk_bist);
      plain_command(OPCODE_STOP);
      wait_idle("virus second pass");
      read_counters(1'b0);
      lowest_ops = 1000000;
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          longint unsigned rate;
          rate = (tile_active[t][b] == 0) ? 0 : 1000 * tile_operations[t][b] / tile_active[t][b];
          if (rate < lowest_ops) lowest_ops = rate;
        end
      end
      records_rate = (top_full_cycles == 0) ? 0 : 1000 * top_full_records / top_full_cycles;
      $display("virus: %0d cycles, FULL_CYCLES %0d, FULL_RECORDS %0d, stalls %0d %0d %0d %0d", top_run_cycles, top_full_cycles,
               top_full_records, tile_stall[0], tile_stall[1], tile_stall[2], tile_stall[3]);
      $display("FIGURE bank_ops_per_kcycle %0d", lowest_ops);
      $display("FIGURE records_per_kcycle %0d", records_rate);
      if (lowest_ops != 1000) fail($sformatf("virus: bank_ops_per_kcycle %0d, required 1000", lowest_ops));
      if (records_rate != 4000) fail($sformatf("virus: records_per_kcycle %0d, required 4000", records_rate));

      // The latest records of each capture bank against the model
      model.ambiguous = 0;
      model.notes.delete();
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) model.run_bank(t, b, longint'(tile_operations[t][b]));
      end
      model.raw_identities(table_raw);
      check_status_after("virus");
      patterns = '{0, 0};
      for (int c = 0; c < 4; c++) begin
        read_top(TOP_CAPTURE_POINTER + c, data);
        if (!data[9]) fail($sformatf("virus: CAPTURE_POINTER %0d reads %03h without the wrapped flag", c, data[9:0]));
        read_top(TOP_CAPTURE_DROPS + c, data);
        if (data != 0) fail($sformatf("virus: CAPTURE_DROPS %0d is %0d in wrap mode", c, data));
        read_top(TOP_CAPTURE_POINTER + c, data);
        unload(c, int'(data[7:0]) - 16 & 255, 16, records);
        foreach (records[i]) begin
          check_against_raw("virus", c, records[i], table_raw);
          if (records[i][101:96] == 0) begin
            if (records[i][63:0] == (PATTERN_55 & width_mask(record_bank(records[i])))) patterns[0]++;
            else if (records[i][63:0] == (PATTERN_AA & width_mask(record_bank(records[i])))) patterns[1]++;
            else fail($sformatf("virus: capture bank %0d holds vector %016h", c, records[i][63:0]));
          end
        end
      end
      $display("virus: %0d records with 0x55 and %0d with 0xAA vectors", patterns[0], patterns[1]);
      if (patterns[0] < 8 || patterns[1] < 8) fail("virus: the fail vectors don't alternate");
    endtask

    // A capture entry must belong to a failing read of the model, and a
    // merged entry carries at least that read's vector
    static function automatic void check_against_raw(string what, int capture, logic [127:0] record, ref logic [127:0] table_raw[logic [35:0]]);
      logic [127:0] first;
      if (!table_raw.exists(record_identity(record))) begin
        fail($sformatf("%s: capture bank %0d holds a record of no failing read: %s", what, capture, record_text(record)));
        return;
      end
      first = table_raw[record_identity(record)];
      if (capture_bank(record_tile(record), record_bank(record), record_address(record)) != capture) begin
        fail($sformatf("%s: capture bank %0d holds a record of another bank: %s", what, capture, record_text(record)));
      end
      if (record[127:102] != first[127:102] || record[95:64] != first[95:64]) begin
        fail($sformatf("%s: capture bank %0d holds %s, expected %s", what, capture, record_text(record), record_text(first)));
      end else if (record[101:96] == 0 && record[63:0] != first[63:0]) begin
        fail($sformatf("%s: capture bank %0d holds %s, expected %s", what, capture, record_text(record), record_text(first)));
      end else if ((record[63:0] & first[63:0]) != first[63:0]) begin
        fail($sformatf("%s: capture bank %0d holds merged %s without the bits of %s", what, capture, record_text(record), record_text(first)));
      end
    endfunction

    // Stored algorithms and the programmable list with planted cells
    static task automatic test_algorithms();
      tile_setting s[4];

      foreach (s[t]) s[t] = new();
      s[0].algorithm = 0;
      s[0].backgrounds = 32'h03;
      s[1].algorithm = 1;
      s[1].backgrounds = 32'h41;
      s[2].algorithm = 2;
      s[2].backgrounds = 32'h04;
      s[2].window_address = 32'h7F10;
      s[2].window_element = 32'h21;
      s[3].algorithm = 3;
      s[3].mode = 32'h3;
      s[3].bank_enable = 32'hB;
      s[3].window_address = 32'h0700;
      s[3].window_element = 32'h33;
      foreach (s[t]) configure_tile(t, s[t]);
      plant(0, 0, 5, 3, 1'b1);
      plant(0, 1, 255, 60, 1'b0);
      plant(0, 3, 128, 31, 1'b1);
      plant(0, 3, 128, 0, 1'b0);
      plant(0, 2, 127, 7, 1'b1);
      plant(1, 0, 0, 0, 1'b1);
      plant(1, 0, 0, 1, 1'b0);
      plant(1, 1, 255, 9, 1'b1);
      plant(1, 1, 255, 10, 1'b0);
      plant(1, 3, 17, 20, 1'b0);
      plant(1, 2, 64, 40, 1'b1);
      plant(2, 0, 10, 2, 1'b1);
      plant(2, 0, 16, 2, 1'b1);
      plant(2, 2, 127, 63, 1'b1);
      plant(2, 1, 200, 11, 1'b1);
      plant(2, 3, 100, 31, 1'b0);
      plant(3, 0, 4, 1, 1'b1);
      plant(3, 1, 7, 62, 1'b1);
      plant(3, 2, 3, 5, 1'b1);
      plant(3, 3, 6, 3, 1'b1);
      run_and_check("MATS, MATS+, MATS++ and March X", 4'b0111);
      clear_faults();

      foreach (s[t]) s[t] = new();
      s[0].algorithm = 4;
      s[1].algorithm = 5;
      s[1].backgrounds = 32'h20;
      s[2].algorithm = 6;
      s[2].bank_enable = 32'h7;
      s[3].algorithm = 8;
      s[3].backgrounds = 32'h11;
      s[3].window_element = 32'h41;
      s[3].program_length = 5;
      s[3].program_element[0] = element_word(1'b1, "w1");
      s[3].program_element[1] = element_word(1'b0, "r1,w0,r0,w1");
      s[3].program_element[2] = element_word(1'b1, "r1,w0,w0,r0,r0,w1,r1,w0");
      s[3].program_element[3] = element_word(1'b0, "r0,w1");
      s[3].program_element[4] = element_word(1'b1, "r1");
      foreach (s[t]) configure_tile(t, s[t]);
      plant(0, 0, 3, 0, 1'b1);
      plant(0, 1, 250, 33, 1'b0);
      plant(0, 2, 64, 12, 1'b1);
      plant(0, 3, 0, 31, 1'b0);
      plant(1, 0, 128, 63, 1'b1);
      plant(1, 3, 255, 16, 1'b0);
      plant(1, 2, 127, 5, 1'b0);
      plant(2, 0, 17, 2, 1'b1);
      plant(2, 0, 17, 3, 1'b0);
      plant(2, 1, 200, 50, 1'b1);
      plant(2, 2, 0, 0, 1'b0);
      plant(2, 3, 5, 4, 1'b1);
      plant(3, 0, 100, 7, 1'b1);
      plant(3, 1, 255, 1, 1'b0);
      plant(3, 2, 127, 62, 1'b1);
      plant(3, 3, 1, 30, 1'b1);
      run_and_check("March Y, March C-, March A and a programmable list", 4'b1111);
      clear_faults();

      // Snapshot of this test, kept through the next one
      plain_command(OPCODE_SNAPSHOT);
      read_counters(1'b1);
      kept_stall = tile_stall;
      kept_operations = tile_operations;
      kept_active = tile_active;
      kept_writes = top_capture_writes;
      kept_run = top_run_cycles;

      // A full programmable list on every tile over three backgrounds. The
      // r1 of element 1 fails everywhere below the element window, element 2
      // reads what element 1 must not have written, and the last operation
      // of the long element 3 leaves the background for element 4 to read.
      // A stuck cell of tile 0 fails the second operation of element 6.
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 8;
        s[t].backgrounds = 32'h07;
        s[t].window_address = 32'h6764;
        s[t].window_element = 32'h72;
        s[t].program_length = 8;
        s[t].program_element[0] = element_word(1'b0, "w0");
        s[t].program_element[1] = element_word(1'b0, "r1");
        s[t].program_element[2] = element_word(1'b0, "r1");
        s[t].program_element[3] = element_word(1'b0, "r0,w1,r1,w0,r0,w1,r1,w0");
        s[t].program_element[4] = element_word(1'b1, "r0,w1");
        s[t].program_element[5] = element_word(1'b0, "r1,w0");
        s[t].program_element[6] = element_word(1'b1, "w0,r0");
        s[t].program_element[7] = element_word(1'b0, "r0,w1");
        configure_tile(t, s[t]);
      end
      plant(0, 0, 101, 9, 1'b1);
      plant(2, 1, 102, 40, 1'b0);
      run_and_check("a full programmable list over three backgrounds", 4'b0000);
      clear_faults();

      // A write with bit 2 set is no snapshot
      write_register(broadcast_address(TILE_BACKGROUNDS), 32'h04);
      foreach (model.setting[t]) model.setting[t].backgrounds = 32'h04;
      read_counters(1'b1);
      for (int t = 0; t < 4; t++) begin
        if (tile_stall[t] != kept_stall[t]) fail($sformatf("tile %0d snapshot of STALL_CYCLES changed to %0d", t, tile_stall[t]));
        for (int b = 0; b < 4; b++) begin
          if (tile_operations[t][b] != kept_operations[t][b] || tile_active[t][b] != kept_active[t][b]) begin
            fail($sformatf("tile %0d bank %0d snapshots changed to %0d and %0d", t, b, tile_operations[t][b], tile_active[t][b]));
          end
        end
      end
      if (top_capture_writes != kept_writes || top_run_cycles != kept_run) fail("top snapshots changed without SNAPSHOT");

      // An idle bank leaves its SRAM alone. The first test leaves every word
      // at the complement, with a w0 at address 0 as the next operation of
      // each bank while it waits. The second test only reads the complement
      // back, so no read may fail.
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 8;
        s[t].program_length = 2;
        s[t].program_element[0] = element_word(1'b0, "w0");
        s[t].program_element[1] = element_word(1'b0, "w1");
        configure_tile(t, s[t]);
      end
      run_and_check("w0 and w1 ahead of an idle spell", 4'b1111);
      wait_bist_cycles(200);
      foreach (s[t]) begin
        s[t].program_length = 1;
        s[t].program_element[0] = element_word(1'b0, "r1");
        configure_tile(t, s[t]);
      end
      start_test();
      wait_idle("r1 after an idle spell");
      read_counters(1'b0);
      for (int t = 0; t < 4; t++) begin
        if (top_link_beats[t] != 0) fail($sformatf("r1 after an idle spell: tile %0d sent %0d records", t, top_link_beats[t]));
        for (int b = 0; b < 4; b++) begin
          if (tile_operations[t][b] != bank_words(b)) fail($sformatf("r1 after an idle spell: tile %0d bank %0d issued %0d operations", t, b, tile_operations[t][b]));
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (top_capture_writes[c] != 0) fail($sformatf("r1 after an idle spell: capture bank %0d written %0d times", c, top_capture_writes[c]));
      end

      long_program();
    endtask

    // A list of 52 operations per address over five backgrounds takes
    // banks 0, 1 and 3 to 66,560 operations, past the carry into bit 16 of
    // the bank counters and of RUN_CYCLES. Element 6 of the last background starts at
    // operation 65,536, so the stamps of its records carry bit 16 as well.
    static task automatic long_program();
      tile_setting     s;
      longint unsigned longest;

      s = new();
      s.algorithm = 8;
      s.backgrounds = 32'h1F;
      s.window_element = 32'h66;
      s.program_length = 7;
      s.program_element[0] = element_word(1'b0, "w0,r0,w1,r1,w0,r0,w1,r1");
      s.program_element[1] = element_word(1'b1, "r1,w0,r0,w1,r1,w0,r0,w1");
      s.program_element[2] = element_word(1'b0, "r1,w0,r0,w1,r1,w0,r0,w0");
      s.program_element[3] = element_word(1'b1, "r0,w1,r1,w0,r0,w1,r1,w1");
      s.program_element[4] = element_word(1'b0, "r1,w0,r0,w0,r0,w1,r1,w0");
      s.program_element[5] = element_word(1'b1, "r0,w1,r1,w1,r1,w0,r0,w0");
      s.program_element[6] = element_word(1'b0, "r0,w1,r1,w0");
      configure_all(s);
      plant(0, 1, 200, 17, 1'b1);
      plant(2, 3, 37, 30, 1'b0);
      model.run();
      longest = 0;
      foreach (model.operations[t, b]) if (model.operations[t][b] > longest) longest = model.operations[t][b];
      if (longest != 66560) fail($sformatf("long list: the model runs %0d operations", longest));

      // Poll only near the end, since every read of the host link costs
      // simulation time
      start_test();
      wait_bist_cycles(longest);
      wait_idle("long list");
      check_capture("long list", 4'b1111);
      $display("long list: RUN_CYCLES %0d, %0d operations", top_run_cycles, longest);
      if (top_run_cycles < longest || top_run_cycles > longest + 64) fail($sformatf("long list: RUN_CYCLES %0d", top_run_cycles));
      clear_faults();
    endtask

    // Stuck cells under March B, whose repeats a few cycles apart merge
    static task automatic test_merge();
      tile_setting s;
      int          records;
      int          capture;

      s = new();
      s.algorithm = 7;
      s.backgrounds = 32'h09;
      configure_all(s);
      plant(0, 0, 37, 5, 1'b1);
      plant(1, 3, 200, 31, 1'b1);
      plant(2, 2, 100, 63, 1'b0);
      plant(3, 1, 0, 0, 1'b1);
      plant(3, 1, 255, 1, 1'b1);
      plant(3, 1, 255, 2, 1'b0);
      plant(0, 2, 90, 20, 1'b1);
      plant(1, 0, 140, 44, 1'b0);
      plant(2, 3, 3, 0, 1'b1);
      plant(3, 0, 60, 9, 1'b0);
      run_and_check("March B stuck-at cells", 4'b1111);

      // The cell of tile 0 bank 0 address 37 under background 0 fails at
      // operations 0 and 4 of element 1 and at operation 0 of element 4
      capture = capture_bank(0, 0, 37);
      records = 0;
      foreach (captured[capture][i]) begin
        logic [127:0] record;
        record = captured[capture][i];
        if (record_key(record) == {2'd0, 2'd0, 8'd37} && record[104:102] == 0) begin
          records++;
          if (record_element(record) == 1) begin
            if (record[107:105] != 0 || record_merge_count(record) != 1 || record[63:0] != 64'h20) begin
              fail($sformatf("March B: element 1 of the stuck-at-1 cell gives %s", record_text(record)));
            end
          end else if (record_element(record) == 4) begin
            if (record[107:105] != 0 || record_merge_count(record) != 0 || record[63:0] != 64'h20) begin
              fail($sformatf("March B: element 4 of the stuck-at-1 cell gives %s", record_text(record)));
            end
          end else begin
            fail($sformatf("March B: the stuck-at-1 cell gives %s", record_text(record)));
          end
        end
      end
      if (records != 2) fail($sformatf("March B: the stuck-at-1 cell gives %0d records under background 0, expected 2", records));
      clear_faults();

      // Repeats 63 and 64 cycles apart merge, 65 and 70 cycles apart don't.
      // Each tile has one failing cell in bank 0 and no two records meet,
      // so arrival times differ exactly as the stamps do.
      for (int t = 0; t < 4; t++) begin
        tile_setting list;
        list = new();
        list.algorithm = 8;
        list.bank_enable = 32'h1;
        list.program_length = 3;
        list.program_element[0] = element_word(1'b0, "w0");
        list.program_element[1] = element_word(1'b1, (t == 2) ? "r0" : "w0,r0");
        list.program_element[2] = element_word(1'b0, (t == 1) ? "r0,w0" : "r0");
        configure_tile(t, list);
      end
      plant(0, 0, 21, 0, 1'b1);
      plant(1, 0, 16, 1, 1'b1);
      plant(2, 0, 31, 2, 1'b1);
      plant(3, 0, 23, 3, 1'b1);
      model.arrival_spread = 0;
      run_and_check("repeats at the merge age limit", 4'b1111);
      model.arrival_spread = ARRIVAL_SPREAD;
      if (model.merge_hits != 2) fail($sformatf("merge age case: the model merges %0d repeats, expected 2", model.merge_hits));
      clear_faults();

      // Every entry of every merge buffer holds a key until its repeat. In
      // bank 1, addresses 224, 229, 234 and 239 share one capture bank, and
      // the up and down read elements repeat them 63, 53, 43 and 33 cycles
      // apart, so the four keys fill the buffer whatever its position.
      for (int t = 0; t < 4; t++) begin
        tile_setting list;
        list = new();
        list.algorithm = 8;
        list.bank_enable = 32'h2;
        list.program_length = 3;
        list.program_element[0] = element_word(1'b0, "w0");
        list.program_element[1] = element_word(1'b0, "r0");
        list.program_element[2] = element_word(1'b1, "r0");
        configure_tile(t, list);
        for (int k = 0; k < 4; k++) plant(t, 1, 224 + 5 * k, 4 * t + k, 1'b1);
      end
      model.arrival_spread = 0;
      run_and_check("repeats in every merge buffer entry", 4'b1111);
      model.arrival_spread = ARRIVAL_SPREAD;
      if (model.merge_hits != 16) fail($sformatf("merge entry case: the model merges %0d repeats, expected 16", model.merge_hits));
      clear_faults();

      // The age limit in every entry. An entry is only written out by age
      // once it is the oldest, so each capture bank gets one lone key per
      // background, repeating 63 cycles later (address 224), and four
      // backgrounds walk it through all four entries. The cells are stuck at
      // 1 in a bit that every background sets to 0.
      for (int t = 0; t < 4; t++) begin
        tile_setting list;
        list = new();
        list.algorithm = 8;
        list.bank_enable = 32'h1;
        list.backgrounds = 32'h0F;
        list.program_length = 3;
        list.program_element[0] = element_word(1'b0, "w0");
        list.program_element[1] = element_word(1'b0, "r0");
        list.program_element[2] = element_word(1'b1, "r0");
        configure_tile(t, list);
        plant(t, 0, 224, 8 * t, 1'b1);
      end
      model.arrival_spread = 0;
      run_and_check("the age limit in every merge buffer entry", 4'b1111);
      model.arrival_spread = ARRIVAL_SPREAD;
      if (model.merge_hits != 16) fail($sformatf("age limit case: the model merges %0d repeats, expected 16", model.merge_hits));
      for (int c = 0; c < 4; c++) begin
        if (captured[c].size() != 4) fail($sformatf("age limit case: capture bank %0d holds %0d records, expected 4", c, captured[c].size()));
      end
      clear_faults();
    endtask

    // Tile t fails only in its bank t, so at each address all four tiles
    // send to one capture bank
    static task automatic test_collision();
      tile_setting     s;
      longint          count_offset;
      longint unsigned start_cycle;

      // The links of tiles 0, 1 and 3 get a quarter of their capture bank
      // through the r0 element, so rec_ready stays low most of the time and
      // the FIFO of the one running bank climbs to the mark again and again.
      // A snapshot in the middle checks the stall counts.
      measure_count_offset(count_offset);
      for (int t = 0; t < 4; t++) begin
        s = write_then_read(1'b0);
        s.bank_enable = 32'(1 << t);
        s.mode = 32'h1;
        configure_tile(t, s);
      end
      model.run();
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 420) @(posedge clk_bist);
      plain_command(OPCODE_SNAPSHOT);
      read_stall_snapshot();
      check_stall_count("collision", count_offset, 16'h8021);
      if (tile_stall[0] == 0) fail("collision: tile 0 was not held by the snapshot");
      $display("collision: snapshot at RUN_CYCLES %0d, stalls %0d %0d %0d %0d", top_run_cycles, tile_stall[0], tile_stall[1],
               tile_stall[2], tile_stall[3]);
      wait_idle("every read failing in bank t of tile t");
      check_capture("every read failing in bank t of tile t", 4'b0000);
      for (int t = 0; t < 4; t++) begin
        if (t != 2 && tile_stall[t] == 0) fail($sformatf("collision: tile %0d was never held", t));
      end
      $display("collision: FULL_CYCLES %0d, FULL_RECORDS %0d, stalls %0d %0d %0d %0d", top_full_cycles, top_full_records,
               tile_stall[0], tile_stall[1], tile_stall[2], tile_stall[3]);

      for (int t = 0; t < 4; t++) begin
        s = new();
        s.algorithm = 5;
        s.bank_enable = 32'(1 << t);
        s.window_element = 32'h55;
        configure_tile(t, s);
        for (int a = 0; a < bank_words(t); a++) begin
          if (capture_bank(t, t, a) == 0) plant(t, t, a, t + 1, 1'b1);
        end
      end
      run_and_check("stuck cells of all tiles keyed to capture bank 0", 4'b0000);
      for (int c = 1; c < 4; c++) begin
        if (model.expected[c].size() != 0) fail("collision: the planted keys reach more than capture bank 0");
      end
      clear_faults();

      held_at_end();
      busy_by_cycle();
    endtask

    // STOP while every FIFO of every tile sits at the mark, all four tiles
    // keyed to capture bank 0, so each link drains at a quarter of the
    // bank. The banks have stopped when STOP answers, and the top must keep
    // capturing on tile_busy while the FIFOs empty. Banks 0, 1 and 3 fail
    // in background 0 from address 128 on and bank 2 in background 1, so
    // all four banks of a tile fail together from operation 384. STOP
    // comes some 80 cycles into that burst, which keeps capture bank 0
    // below 256 records. The two reads behind STOP come back before tile 2
    // has drained at the run's 0.909 ns clk_bist period, but not at 0.6 ns.
    static task automatic held_at_end();
      tile_setting     s;
      logic [31:0]     data;
      logic [31:0]     top_status;
      logic [31:0]     beats;
      logic [3:0]      status;
      logic [31:0]     payload[$];
      longint unsigned start_cycle;

      for (int t = 0; t < 4; t++) begin
        s = write_then_read(1'b0);
        s.backgrounds = 32'h03;
        configure_tile(t, s);
        for (int b = 0; b < 4; b++) begin
          for (int a = 0; a < bank_words(b); a++) begin
            if (capture_bank(t, b, a) != 0) continue;
            if (b == 2) plant(t, b, a, 2 * t + 1, 1'b0);
            else if (a >= 128) plant(t, b, a, 2 * t, 1'b1);
          end
        end
      end
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 470) @(posedge clk_bist);
      transmit_queue.push_back({OPCODE_STOP, 28'h0});
      transmit_queue.push_back({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
      transmit_queue.push_back({OPCODE_READ, 16'h0000, top_address(TOP_LINK_BEATS + 2)});
      receive_response(OPCODE_STOP, status, payload);
      if (status != STATUS_OK) fail($sformatf("held FIFOs: STOP answered status %0d", status));
      receive_response(OPCODE_READ, status, payload);
      top_status = payload.size() == 1 ? payload[0] : '0;
      receive_response(OPCODE_READ, status, payload);
      beats = payload.size() == 1 ? payload[0] : '0;
      wait_idle("held FIFOs");

      model.ambiguous = 0;
      model.notes.delete();
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_OPERATIONS + b, data);
          model.run_bank(t, b, longint'(data));
        end
      end
      $display("held FIFOs: TOP_STATUS %02h after STOP, then LINK_BEATS 2 at %0d of %0d", top_status[7:0], beats, model.raw_count(2));
      if (!top_status[0] || !top_status[6]) fail($sformatf("held FIFOs: TOP_STATUS %08h after STOP", top_status));
      if (beats + 2 > model.raw_count(2)) fail($sformatf("held FIFOs: tile 2 sent %0d of %0d records before LINK_BEATS was read", beats, model.raw_count(2)));
      check_capture("records held in the FIFOs at STOP", 4'b0000);
      clear_faults();
    endtask

    // The last read of tile 2 fails, so its record reaches empty FIFOs
    // after the bank has finished. TOP_STATUS is read on each cycle of a
    // span around the end of the tile's busy spell, one test per cycle,
    // and bit 6 must fall once and stay low. To land a READ on a chosen
    // clk_bist cycle, clk_host is paused ahead of the edge that takes it,
    // which then falls half a clk_bist period before the wanted edge.
    static task automatic busy_by_cycle();
      tile_setting s;
      logic [3:0]  status;
      logic [31:0] payload[$];
      string       pattern;
      bit          fallen;

      for (int t = 0; t < 4; t++) begin
        s = new();
        s.algorithm = 8;
        s.program_length = 1;
        s.program_element[0] = element_word(1'b0, "w0,r0");
        s.bank_enable = (t == 2) ? 32'h4 : 32'h0;
        configure_tile(t, s);
      end
      plant(2, 2, 127, 5, 1'b1);
      model.run();

      pattern = "";
      fallen = 1'b0;
      for (int k = 260; k <= 275; k++) begin
        longint period_ps;
        longint start_ps;
        longint edge_ps;
        longint read_ps;
        longint taken_ps;
        realtime falling;

        // First clk_bist edge after the edge that took START, then the
        // edge k cycles on
        start_test();
        period_ps = longint'(bist_period_ns * 1000.0 + 0.5);
        start_ps = longint'(accept_time * 1000.0 + 0.5);
        edge_ps = longint'(bist_edge_time * 1000.0 + 0.5);
        edge_ps -= ((edge_ps - start_ps) / period_ps) * period_ps;
        if (edge_ps == start_ps) edge_ps += period_ps;
        read_ps = edge_ps + k * period_ps - period_ps / 2;

        forever begin
          @(negedge clk_host);
          falling = $realtime;
          if (read_ps < longint'(falling * 1000.0) + 2000) fatal($sformatf("busy by cycle: cycle %0d is already past", k));
          if (read_ps < longint'(falling * 1000.0) + 6000) break;
        end
        #(0.1ns);
        host_pause_ns = real'(read_ps) / 1000.0 - falling - host_period_ns * 0.5;
        offer_now({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
        receive_response(OPCODE_READ, status, payload);
        taken_ps = longint'(accept_time * 1000.0 + 0.5);
        if (taken_ps > read_ps + 2 || taken_ps < read_ps - 2) fail($sformatf("busy by cycle: READ taken at %0.3f ns, planned %0.3f ns", accept_time, real'(read_ps) / 1000.0));
        if (status != STATUS_OK || payload.size() != 1) fail($sformatf("busy by cycle: READ answered status %0d", status));
        else begin
          pattern = {pattern, payload[0][6] ? "1" : "0"};
          if (payload[0][6] && fallen) fail($sformatf("busy by cycle: tile 2 busy again %0d cycles after START", k));
          if (!payload[0][6]) fallen = 1'b1;
        end
        wait_idle("busy by cycle");
      end
      $display("busy by cycle: TOP_STATUS bit 6 over cycles 260 to 275 after START: %s", pattern);
      if (pattern.len() != 16 || pattern[0] != "1" || pattern[15] != "0") fail($sformatf("busy by cycle: the span misses the end of the busy spell (%s)", pattern));
      check_capture("a last read failing", 4'b1111);
      clear_faults();
    endtask

    // Every read of an r0 element fails on all banks, so the links can't
    // keep up, and tiles reading in opposite orders collide in the crossbar
    static task automatic test_overflow();
      tile_setting     s;
      logic [3:0]      status;
      logic [3:0]      closing_status;
      int              closing_count;
      int              tries;
      logic [31:0]     data;
      logic [31:0]     pointer;
      logic [127:0]    first_unload[$];
      logic [127:0]    kept[$];
      longint unsigned start_cycle;
      longint          count_offset;

      for (int t = 0; t < 4; t++) begin
        s = write_then_read(t % 2 == 1);
        s.mode = 32'h1;
        s.window_address = 32'h9F60;
        s.window_element = 32'h11;
        configure_tile(t, s);
      end
      run_and_check("every read failing with the links full", 4'b0000);
      for (int t = 0; t < 4; t++) begin
        if (tile_stall[t] == 0) fail($sformatf("overflow: tile %0d was never held", t));
      end
      $display("overflow: stalls %0d %0d %0d %0d", tile_stall[0], tile_stall[1], tile_stall[2], tile_stall[3]);

      // STOP with full FIFOs and an UNLOAD right behind it
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 390) @(posedge clk_bist);
      transmit_queue.push_back({OPCODE_STOP, 28'h0});
      transmit_queue.push_back(unload_header(0, 0, 256));
      begin
        logic [31:0] payload[$];
        receive_response(OPCODE_STOP, status, payload);
        if (status != STATUS_OK) fail($sformatf("overflow: STOP answered status %0d", status));
      end
      tries = 0;
      forever begin
        receive_unload(256, status, first_unload, closing_status, closing_count);
        tries++;
        if (status == STATUS_OK) break;
        if (status != STATUS_BUSY) fail($sformatf("overflow: UNLOAD behind STOP answered status %0d", status));
        if (tries > 200) fatal("overflow: UNLOAD stays BUSY");
        transmit_queue.push_back(unload_header(0, 0, 256));
      end
      $display("overflow: UNLOAD behind STOP answered BUSY %0d times", tries - 1);
      if (closing_status != STATUS_OK || closing_count != 256) fail("overflow: UNLOAD behind STOP closed short");
      read_top(TOP_STATUS, data);
      if (data[0]) fail("overflow: UNLOAD answered OK while capturing");
      read_top(TOP_CAPTURE_POINTER, pointer);
      wait_idle("overflow after STOP");

      // Every read issued before the stop is captured
      model.ambiguous = 0;
      model.notes.delete();
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_OPERATIONS + b, data);
          model.run_bank(t, b, longint'(data));
        end
      end
      check_capture("records issued before STOP", 4'b0000);
      for (int i = 0; i < int'(pointer[7:0]) + (pointer[8] ? 256 : 0) && i < first_unload.size(); i++) kept.push_back(first_unload[i]);
      void'(compare_records("UNLOAD right behind STOP", 0, kept, model.expected[0]));

      // Back-pressure on a burst. The top 16 addresses of every read element
      // make records in banks 0, 1 and 3, three per cycle against one per
      // link, so the FIFOs pass the mark and the tiles are held while the
      // input buffers and crossbar back up. The bursts end with the
      // elements of bank 0 and fall into the first background of bank 2.
      // The stall count at a snapshot is checked against the offset of a
      // run without holds.
      measure_count_offset(count_offset);
      for (int t = 0; t < 4; t++) begin
        s = new();
        s.algorithm = 8;
        s.backgrounds = 32'h03;
        s.mode = 32'h1;
        s.window_address = 32'hFFF0;
        s.window_element = 32'h31;
        s.program_length = 4;
        s.program_element[0] = element_word(1'b0, "w0");
        s.program_element[1] = element_word(1'b0, "r0");
        s.program_element[2] = element_word(1'b0, "w1");
        s.program_element[3] = element_word(1'b0, "r1");
        configure_tile(t, s);
      end
      model.run();
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 520) @(posedge clk_bist);
      plain_command(OPCODE_SNAPSHOT);
      read_stall_snapshot();
      check_stall_count("burst", count_offset, 16'hBBBB);
      if (tile_stall[0] == 0) fail("burst: tile 0 was not held by the first snapshot");
      $display("burst: first snapshot at RUN_CYCLES %0d, stalls %0d %0d %0d %0d", top_run_cycles, tile_stall[0], tile_stall[1],
               tile_stall[2], tile_stall[3]);
      plain_command(OPCODE_SNAPSHOT);
      read_stall_snapshot();
      check_stall_count("burst", count_offset, 16'hBBBB);
      $display("burst: second snapshot at RUN_CYCLES %0d, stalls %0d %0d %0d %0d", top_run_cycles, tile_stall[0], tile_stall[1],
               tile_stall[2], tile_stall[3]);
      wait_idle("burst");
      check_capture("burst", 4'b0000);
      if (top_full_cycles == 0) fail("burst: the four input buffers never held a record together");
      $display("burst: FULL_CYCLES %0d, stalls %0d %0d %0d %0d", top_full_cycles, tile_stall[0], tile_stall[1], tile_stall[2], tile_stall[3]);
    endtask

    // Snapshot values for the stall check
    static task automatic read_stall_snapshot();
      logic [31:0] data;
      read_top(TOP_RUN_CYCLES + TOP_SNAPSHOT_OFFSET, data);
      top_run_cycles = data;
      for (int t = 0; t < 4; t++) begin
        read_tile(t, TILE_STALL_CYCLES + TILE_SNAPSHOT_OFFSET, data);
        tile_stall[t] = data;
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_ACTIVE + b + TILE_SNAPSHOT_OFFSET, data);
          tile_active[t][b] = data;
        end
      end
    endtask

    // With no fails and every bank looping, every bank runs unheld from the
    // start pulse on, so at a snapshot RUN_CYCLES less each bank's
    // BANK_ACTIVE_CYCLES is one offset, the delay of the start pulse and
    // the snapshot into the tiles. The snapshot falls where the low byte of
    // the counts is above 0xC0, to see their byte carries.
    static task automatic measure_count_offset(output longint offset);
      tile_setting     s;
      longint unsigned start_cycle;
      clear_faults();
      s = new();
      s.algorithm = 5;
      s.mode = 32'h4;
      configure_all(s);
      start_test();
      start_cycle = accept_cycle;
      while (bist_cycles < start_cycle + 215) @(posedge clk_bist);
      plain_command(OPCODE_SNAPSHOT);
      read_counters(1'b1);
      offset = longint'(top_run_cycles) - longint'(tile_active[0][0]);
      $display("count offset: RUN_CYCLES %0d, BANK_ACTIVE_CYCLES %0d, offset %0d", top_run_cycles, tile_active[0][0], offset);
      if (tile_active[0][0] % 256 < 192) fail($sformatf("count offset: snapshot at %0d active cycles misses the upper quarter of the low byte", tile_active[0][0]));
      for (int t = 0; t < 4; t++) begin
        if (tile_stall[t] != 0) fail($sformatf("count offset: tile %0d STALL_CYCLES %0d without fails", t, tile_stall[t]));
        for (int b = 0; b < 4; b++) begin
          if (tile_active[t][b] != tile_operations[t][b]) begin
            fail($sformatf("count offset: tile %0d bank %0d BANK_ACTIVE_CYCLES %0d and BANK_OPERATIONS %0d at a snapshot", t, b,
                           tile_active[t][b], tile_operations[t][b]));
          end
        end
      end
      check_stall_count("count offset", offset, 16'hFFFF);
      plain_command(OPCODE_STOP);
      wait_idle("count offset");
    endtask

    // A bank that runs from the start pulse to the snapshot was either
    // active or held in every cycle, so the stall count is exact. Note that
    // BANK_ACTIVE_CYCLES counts the operation register, a cycle after the
    // issue, while STALL_CYCLES counts the hold register itself, so a
    // snapshot right after a held cycle finds the stall count one ahead.
    static function automatic void check_stall_count(string what, longint offset, bit [15:0] running_banks);
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          longint expected;
          if (!running_banks[4 * t + b]) continue;
          expected = longint'(top_run_cycles) - longint'(tile_active[t][b]) - offset;
          if (longint'(tile_stall[t]) != expected && longint'(tile_stall[t]) != expected + 1) begin
            fail($sformatf("%s: tile %0d STALL_CYCLES %0d, expected %0d from RUN_CYCLES %0d and bank %0d BANK_ACTIVE_CYCLES %0d", what, t,
                           tile_stall[t], expected, top_run_cycles, b, tile_active[t][b]));
          end
        end
      end
    endfunction

    // Capture banks filled exactly, then overfilled in stop and wrap mode
    static task automatic test_capture_full();
      tile_setting s;

      s = write_then_read(1'b0);
      s.bank_enable = 32'h1;
      s.mode = 32'h1;
      configure_all(s);
      set_capture_mode(1'b0);
      run_and_check("256 records per capture bank", 4'b0000);
      check_status_after("256 records per capture bank");

      s = new();
      s.algorithm = 5;
      s.mode = 32'h3;
      configure_all(s);
      model.run();
      start_test();
      expect_summary("stop mode after START", 1'b0, 1'b0);
      wait_idle("stop mode");
      check_overflowed("stop mode");
      check_status_after("stop mode");
      wait_bist_cycles(300);
      plain_command(OPCODE_SNAPSHOT);
      plain_command(OPCODE_STOP);
      expect_drop_seen("stop mode, 300 cycles, SNAPSHOT and STOP later", 1'b1);

      set_capture_mode(1'b1);
      start_test();
      expect_summary("wrap mode after START", 1'b0, 1'b0);
      expect_drop_seen("wrap mode after START", 1'b0);
      wait_idle("wrap mode");
      check_overflowed("wrap mode");
      check_status_after("wrap mode");
      fill_each_bank();
      drop_each_bank();
      drop_by_cycle();
    endtask

    // Each capture bank filled alone, in wrap and then in stop mode, so
    // that each bank's flag must reach the summary by itself. A stuck cell
    // at every address of bank 0 keyed to the capture bank gives it
    // exactly 256 records and the others none.
    static task automatic fill_each_bank();
      tile_setting s;
      logic [31:0] data;
      logic [9:0]  filled;

      s = write_then_read(1'b0);
      s.bank_enable = 32'h1;
      configure_all(s);
      for (int wrap = 1; wrap >= 0; wrap--) begin
        set_capture_mode(wrap[0]);
        filled = capture_wrap ? 10'h200 : 10'h100;
        for (int c = 0; c < 4; c++) begin
          clear_faults();
          for (int t = 0; t < 4; t++) begin
            for (int a = 0; a < 256; a++) begin
              if (capture_bank(t, 0, a) == c) plant(t, 0, a, 0, 1'b1);
            end
          end
          model.run();
          start_test();
          expect_summary($sformatf("bank %0d alone after START", c), 1'b0, 1'b0);
          wait_idle($sformatf("bank %0d alone", c));
          for (int k = 0; k < 4; k++) begin
            read_top(TOP_CAPTURE_POINTER + k, data);
            if (data[9:0] != ((k == c) ? filled : 10'h000)) begin
              fail($sformatf("bank %0d alone: CAPTURE_POINTER %0d reads %03h", c, k, data[9:0]));
            end
          end
          check_status_after($sformatf("bank %0d alone", c));
        end
      end
      clear_faults();
    endtask

    // A test that overfills capture bank c alone. The stuck cells of
    // fill_each_bank are read twice, 256 cycles apart, so the bank takes
    // 512 records, and drops from the second read element on.
    static task automatic drop_setup(int capture);
      tile_setting s;
      s = write_then_read(1'b0);
      s.bank_enable = 32'h1;
      s.program_length = 3;
      s.program_element[2] = element_word(1'b0, "r0");
      configure_all(s);
      clear_faults();
      for (int t = 0; t < 4; t++) begin
        for (int a = 0; a < 256; a++) begin
          if (capture_bank(t, 0, a) == capture) plant(t, 0, a, 0, 1'b1);
        end
      end
      model.run();
    endtask

    // Each capture bank dropping alone, so that each drop counter must
    // reach [8] by itself, and one in wrap mode, which must leave it 0
    static task automatic drop_each_bank();
      logic [31:0] data;
      for (int c = 0; c < 5; c++) begin
        string what;
        set_capture_mode(c == 4);
        drop_setup(c % 4);
        what = $sformatf("capture bank %0d overfilled alone in %s mode", c % 4, capture_wrap ? "wrap" : "stop");
        start_test();
        expect_drop_seen({what, ", after START"}, 1'b0);
        wait_idle(what);
        for (int k = 0; k < 4; k++) begin
          read_top(TOP_CAPTURE_DROPS + k, data);
          if ((data != 0) != (k == c)) fail($sformatf("drop seen: %s: CAPTURE_DROPS %0d is %0d", what, k, data));
        end
        check_status_after(what);
      end
      set_capture_mode(1'b0);
      clear_faults();
    endtask

    // Offers word so that the clk_host edge at time_ps takes it, with
    // clk_host paused ahead of that edge as in busy_by_cycle
    static task automatic land_word(logic [31:0] word, longint time_ps, string what);
      realtime falling;
      longint  taken_ps;
      forever begin
        @(negedge clk_host);
        falling = $realtime;
        if (time_ps < longint'(falling * 1000.0) + 2000) fatal($sformatf("%s: the planned edge is already past", what));
        if (time_ps < longint'(falling * 1000.0) + 6000) break;
      end
      #(0.1ns);
      host_pause_ns = real'(time_ps) / 1000.0 - falling - host_period_ns * 0.5;
      offer_now(word);
      wait (!offering);
      taken_ps = longint'(accept_time * 1000.0 + 0.5);
      if (taken_ps > time_ps + 2 || taken_ps < time_ps - 2) fatal($sformatf("%s: word taken at %0.3f ns, planned %0.3f ns", what, accept_time, real'(time_ps) / 1000.0));
    endtask

    // START taken half a clk_bist period ahead of a rising edge, which is
    // returned, so that every test started so runs alike cycle for cycle
    static task automatic start_on_edge(string what, output longint edge_ps);
      longint      period_ps;
      longint      base_ps;
      logic [3:0]  status;
      logic [31:0] payload[$];
      period_ps = longint'(bist_period_ns * 1000.0 + 0.5);
      base_ps = longint'(bist_edge_time * 1000.0 + 0.5);
      edge_ps = base_ps + ((longint'($realtime * 1000.0) + 8000 - base_ps) / period_ps) * period_ps;
      land_word({OPCODE_START, 28'h0}, edge_ps - period_ps / 2, what);
      receive_response(OPCODE_START, status, payload);
      if (status != STATUS_OK) fatal($sformatf("%s: START answered status %0d", what, status));
    endtask

    // [8] rises on the edge on which CAPTURE_DROPS c first counts. Each
    // test reads one register on cycle k after its START edge, one test
    // per cycle as in busy_by_cycle: TOP_STATUS over the span, then
    // CAPTURE_DROPS c over the same span. The last part moves a START up a
    // cycle a test until it is taken, which puts it as close behind the
    // last drops of the test before as the host can, and [8] must then
    // read 0 with the counters.
    static task automatic drop_by_cycle();
      // At the run's 0.909 ns period CAPTURE_DROPS 2 first reads non-zero
      // on cycle 533, and a START behind the test is first taken on cycle 790
      localparam int CAPTURE = 2;
      localparam int FIRST = 529;
      localparam int LAST = 537;
      localparam int CLOSE = 787;
      logic [3:0]  status;
      logic [31:0] payload[$];
      logic [31:0] data;
      string       status_pattern;
      string       count_pattern;
      longint      edge_ps;
      longint      period_ps;
      int          number;
      bit          refused;

      set_capture_mode(1'b0);
      drop_setup(CAPTURE);
      period_ps = longint'(bist_period_ns * 1000.0 + 0.5);
      status_pattern = "";
      count_pattern = "";
      for (int pass = 0; pass < 2; pass++) begin
        number = (pass == 0) ? TOP_STATUS : TOP_CAPTURE_DROPS + CAPTURE;
        for (int k = FIRST; k <= LAST; k++) begin
          start_on_edge("drop by cycle", edge_ps);
          land_word({OPCODE_READ, 16'h0000, top_address(number)}, edge_ps + k * period_ps - period_ps / 2, "drop by cycle");
          receive_response(OPCODE_READ, status, payload);
          if (status != STATUS_OK || payload.size() != 1) fatal($sformatf("drop seen: by cycle: READ answered status %0d", status));
          data = payload[0];
          watch_drop_seen(8'(number), data);
          if (pass == 0) status_pattern = {status_pattern, data[8] ? "1" : "0"};
          else count_pattern = {count_pattern, (data != 0) ? "1" : "0"};
          wait_idle("drop by cycle");
        end
      end
      $display("drop by cycle: over cycles %0d to %0d after START, TOP_STATUS [8] %s, CAPTURE_DROPS %0d %s", FIRST, LAST,
               status_pattern, CAPTURE, count_pattern);
      if (count_pattern[0] != "0" || count_pattern[LAST - FIRST] != "1") fail($sformatf("drop seen: by cycle: the span misses the first drop (%s)", count_pattern));
      if (status_pattern != count_pattern) fail($sformatf("drop seen: by cycle: TOP_STATUS [8] reads %s against CAPTURE_DROPS %0d %s", status_pattern, CAPTURE, count_pattern));

      // START close behind the last drops
      refused = 1'b0;
      for (int k = CLOSE; ; k++) begin
        start_on_edge("START behind drops", edge_ps);
        land_word({OPCODE_START, 28'h0}, edge_ps + k * period_ps - period_ps / 2, "START behind drops");
        receive_response(OPCODE_START, status, payload);
        if (status == STATUS_OK) begin
          $display("drop by cycle: START taken on cycle %0d after the START before, refused on the cycle before: %0d", k, refused);
          if (!refused) fail($sformatf("drop seen: START on cycle %0d behind drops was taken at once, so it is not the closest", k));
          expect_drop_seen("START close behind drops", 1'b0);
          read_top(TOP_CAPTURE_DROPS + CAPTURE, data);
          if (data != 0) fail($sformatf("drop seen: START close behind drops: CAPTURE_DROPS %0d is %0d", CAPTURE, data));
          wait_idle("START close behind drops");
          break;
        end
        if (status != STATUS_BUSY) fail($sformatf("drop seen: START behind drops answered status %0d", status));
        if (k > CLOSE + 8) fatal("drop seen: START behind drops is still refused");
        refused = 1'b1;
        wait_idle("START behind drops");
      end
      clear_faults();
    endtask

    static task automatic check_overflowed(string what);
      logic [31:0]     pointer;
      logic [31:0]     drops;
      longint unsigned total;
      logic [127:0]    table_raw[logic [35:0]];
      logic [127:0]    records[$];

      read_counters(1'b0);
      total = top_merge_hits;
      for (int t = 0; t < 4; t++) begin
        if (top_link_beats[t] != model.raw_count(t)) fail($sformatf("%s: LINK_BEATS %0d is %0d, expected %0d", what, t, top_link_beats[t], model.raw_count(t)));
        for (int b = 0; b < 4; b++) begin
          if (tile_operations[t][b] != model.operations[t][b]) fail($sformatf("%s: tile %0d bank %0d BANK_OPERATIONS %0d", what, t, b, tile_operations[t][b]));
        end
      end
      for (int c = 0; c < 4; c++) begin
        read_top(TOP_CAPTURE_POINTER + c, pointer);
        read_top(TOP_CAPTURE_DROPS + c, drops);
        total += top_capture_writes[c] + drops;
        $display("%s: capture bank %0d pointer %03h, %0d writes, %0d drops", what, c, pointer[9:0], top_capture_writes[c], drops);
        if (capture_wrap) begin
          if (drops != 0) fail($sformatf("%s: CAPTURE_DROPS %0d is %0d", what, c, drops));
          if (pointer[7:0] != 8'(top_capture_writes[c]) || pointer[8] || !pointer[9]) fail($sformatf("%s: CAPTURE_POINTER %0d reads %03h", what, c, pointer[9:0]));
        end else begin
          if (top_capture_writes[c] != 256 || drops == 0) fail($sformatf("%s: capture bank %0d has %0d writes and %0d drops", what, c, top_capture_writes[c], drops));
          if (pointer[9:0] != 10'h100) fail($sformatf("%s: CAPTURE_POINTER %0d reads %03h", what, c, pointer[9:0]));
        end
      end
      if (total != model.raw_count()) fail($sformatf("%s: writes, drops and merges add to %0d, expected %0d failing reads", what, total, model.raw_count()));

      model.raw_identities(table_raw);
      read_top(TOP_CAPTURE_POINTER + 2, pointer);
      unload(2, capture_wrap ? int'(pointer[7:0]) : 0, 256, records);
      foreach (records[i]) check_against_raw(what, 2, records[i], table_raw);
    endtask

    // Host reset with a READ offered as rst_host_n rises. Ready must be high
    // within 4 clk_host cycles, so the header moves by the fifth edge.
    static task automatic host_reset_then_read(string what, realtime duration, logic [11:0] address, logic [31:0] value);
      int unsigned fall_cycle;
      int unsigned release_cycle;
      int unsigned accepted;
      logic [3:0]  status;
      logic [31:0] payload[$];
      abort_transmit();
      #(0.1ns);
      drive_host_reset(1'b0);
      fall_cycle = host_cycles;
      #(duration);
      drive_host_reset(1'b1);
      release_cycle = host_cycles;
      accepted = words_accepted;
      offer_now({OPCODE_READ, 16'h0000, address});

      // Words still move until the domain sees the reset on the second
      // edge, and they belong to the response that the reset cut
      while (host_cycles < fall_cycle + 2) @(negedge clk_host);
      @(negedge clk_host);
      receive_queue.delete();
      while (words_accepted == accepted) @(negedge clk_host);
      if (accept_host_cycle - release_cycle > 5) begin
        fail($sformatf("%s: header taken %0d clk_host cycles after rst_host_n rose", what, accept_host_cycle - release_cycle));
      end
      receive_response(OPCODE_READ, status, payload);
      if (status != STATUS_OK || payload.size() != 1) fail($sformatf("%s: first READ answered status %0d", what, status));
      else if (payload[0] != value) fail($sformatf("%s: first READ of %03h gives %08h, expected %08h", what, address, payload[0], value));
    endtask

    // The bank with the most expected records
    static function automatic int fullest_bank();
      int best;
      best = 0;
      for (int c = 1; c < 4; c++) if (model.expected[c].size() > model.expected[best].size()) best = c;
      return best;
    endfunction

    static task automatic reset_host_in_unload(string what, realtime duration);
      int count;
      int capture;
      capture = fullest_bank();
      count = model.expected[capture].size();
      transmit_queue.push_back(unload_header(capture, 0, count));
      while (receive_queue.size() < 1 + 4 * (count / 3)) @(posedge clk_host);
      host_reset_then_read(what, duration, top_address(TOP_CAPTURE_POINTER + capture), 32'(count));
    endtask

    static task automatic test_reset_host();
      tile_setting s;
      logic [31:0] data;
      logic [31:0] previous_window[4];
      int          landed;
      logic [31:0] read_back;

      s = new();
      s.algorithm = 5;
      s.backgrounds = 32'h03;
      configure_all(s);
      s.algorithm = 4;
      configure_tile(1, s);
      plant(0, 0, 70, 3, 1'b1);
      plant(1, 1, 33, 40, 1'b0);
      plant(2, 2, 90, 8, 1'b1);
      plant(3, 3, 150, 30, 1'b1);
      plant(3, 0, 201, 60, 1'b0);
      model.run();

      // Mid-traffic, once idle and once with a READ in service
      start_test();
      wait_bist_cycles(1500);
      host_reset_then_read("rst_host_n in mid-traffic", 20ns, tile_address(1, TILE_ALGORITHM), 4);
      transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(2, TILE_ALGORITHM)});
      while (transmit_queue.size() != 0 || offering) @(negedge clk_host);
      #(5ns);
      host_reset_then_read("rst_host_n with a READ in service", 9ns, tile_address(3, TILE_ALGORITHM), 5);
      wait_idle("test across host resets");
      check_capture("records of a test across host resets", 4'b1111);

      // Mid-unload, a long and a 1 ns pulse
      reset_host_in_unload("rst_host_n in mid-unload", 12ns);
      reset_host_in_unload("1 ns rst_host_n pulse in mid-unload", 1ns);
      check_capture("records after host resets", 4'b1111, 1'b0);

      // A configuration write cut by the reset lands whole or not at all
      landed = 0;
      for (int k = 0; k < 10; k++) begin
        int          tile;
        int unsigned accepted;
        logic [31:0] old_value;
        logic [31:0] new_value;
        tile = k % 4;
        old_value = model.setting[tile].window_address;
        new_value = old_value ^ 32'hFFFF;
        for (int t = 0; t < 4; t++) previous_window[t] = model.setting[t].window_address;
        accepted = words_accepted;
        transmit_queue.push_back({OPCODE_WRITE, 16'h0000, tile_address(tile, TILE_WINDOW_ADDRESS)});
        transmit_queue.push_back(new_value);
        while (words_accepted < accepted + 2) @(posedge clk_host);
        #(k * 1.9ns);
        host_reset_then_read("rst_host_n during a WRITE", 6ns, tile_address(tile ^ 1, TILE_WINDOW_ADDRESS), previous_window[tile ^ 1]);
        read_tile(tile, TILE_WINDOW_ADDRESS, read_back);
        if (read_back != old_value && read_back != new_value) begin
          fail($sformatf("WRITE cut by rst_host_n left WINDOW_ADDRESS %08h, neither %08h nor %08h", read_back, old_value, new_value));
        end
        model.setting[tile].window_address = read_back;
        if (read_back == new_value) landed++;
        for (int t = 0; t < 4; t++) begin
          if (t != tile) expect_tile(t, TILE_WINDOW_ADDRESS, previous_window[t], "WRITE cut by rst_host_n");
        end
        expect_tile(tile, TILE_WINDOW_ELEMENT, model.setting[tile].window_element, "WRITE cut by rst_host_n");
        expect_tile(tile, TILE_MODE, model.setting[tile].mode, "WRITE cut by rst_host_n");
        expect_tile(tile, TILE_BANK_ENABLE, model.setting[tile].bank_enable, "WRITE cut by rst_host_n");
        expect_tile(tile, TILE_ALGORITHM, model.setting[tile].algorithm, "WRITE cut by rst_host_n");
      end
      $display("rst_host_n during a WRITE: %0d of 10 writes landed", landed);

      // The capture mode is configuration on clk_bist and is kept too. The
      // pulse is longer than two clk_host cycles, so the idle engine cannot
      // take the READ before the reset takes effect.
      set_capture_mode(1'b1);
      host_reset_then_read("rst_host_n with wrap mode set", 20ns, top_address(TOP_CAPTURE_MODE), 32'h1);
      set_capture_mode(1'b0);
      clear_faults();
    endtask

    // rst_bist_n with a READ offered as it rises, which may answer OK or RESET
    static task automatic bist_reset_then_read(string what, realtime duration);
      logic [3:0]  status;
      logic [31:0] payload[$];
      drive_bist_reset(1'b0);
      #(duration);
      drive_bist_reset(1'b1);
      if (!offering && transmit_queue.size() == 0) offer_now({OPCODE_READ, 16'h0000, tile_address(0, TILE_ALGORITHM)});
      else transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(0, TILE_ALGORITHM)});
      reset_model_setting();
      capture_wrap = 1'b0;
      receive_response(OPCODE_READ, status, payload);
      $display("%s: the READ offered at the release answered status %0d", what, status);
      if (status == STATUS_OK && payload[0] != 0) fail($sformatf("%s: first READ gives ALGORITHM %08h", what, payload[0]));
      if (status != STATUS_OK && status != STATUS_RESET) fail($sformatf("%s: first READ answered status %0d", what, status));
    endtask

    static task automatic faulty_setup();
      tile_setting s;
      s = new();
      s.algorithm = 3;
      s.backgrounds = 32'h05;
      configure_all(s);
      s.algorithm = 6;
      configure_tile(2, s);
      clear_faults();
      plant(0, 1, 45, 2, 1'b1);
      plant(1, 0, 99, 61, 1'b0);
      plant(2, 3, 180, 17, 1'b1);
      plant(3, 2, 77, 36, 1'b1);
      plant(3, 1, 222, 0, 1'b0);
    endtask

    static task automatic test_reset_bist();
      logic [3:0]   status;
      logic [31:0]  payload[$];
      logic [31:0]  data;
      logic [127:0] stored[$];
      int           capture;
      int           count;

      // Mid-traffic, with commands during the reset
      faulty_setup();
      model.run();
      start_test();
      wait_bist_cycles(1500);
      drive_bist_reset(1'b0);
      #(3ns);
      read_register(top_address(TOP_STATUS), data, STATUS_RESET);
      write_register(tile_address(1, TILE_MODE), 1, STATUS_RESET);
      plain_command(OPCODE_START, STATUS_RESET);
      plain_command(OPCODE_SNAPSHOT, STATUS_RESET);
      transmit_queue.push_back(unload_header(0, 0, 4));
      receive_response(OPCODE_UNLOAD, status, payload);
      if (status != STATUS_RESET) fail($sformatf("UNLOAD during rst_bist_n answered status %0d", status));
      bist_reset_then_read("rst_bist_n in mid-traffic", 2ns);
      wait_ready_after_bist_reset("rst_bist_n in mid-traffic");
      check_reset_values("after rst_bist_n in mid-traffic");

      // The block works again
      faulty_setup();
      run_and_check("test after rst_bist_n", 4'b1111);

      // A 1 ns pulse in mid-unload
      capture = fullest_bank();
      stored = captured[capture];
      count = stored.size();
      transmit_queue.push_back(unload_header(capture, 0, count));
      while (receive_queue.size() < 1 + 4 * (count / 3) + 2) @(posedge clk_host);
      #($urandom_range(0, 3900) * 1ps);
      bist_reset_then_read_pending(stored, count, 1'b0);
      wait_ready_after_bist_reset("1 ns rst_bist_n pulse in mid-unload");
      check_reset_values("after a 1 ns rst_bist_n pulse in mid-unload");

      // A 1 ns pulse while the host holds off an UNLOAD response
      faulty_setup();
      run_and_check("test before a stalled UNLOAD", 4'b1111);
      capture = fullest_bank();
      stored = captured[capture];
      count = stored.size();
      ready_block = 1'b1;
      transmit_queue.push_back(unload_header(capture, 0, count));
      #(200ns);
      bist_reset_then_read_pending(stored, count, 1'b1);
      wait_ready_after_bist_reset("1 ns rst_bist_n pulse in a stalled UNLOAD");
      check_reset_values("after a 1 ns rst_bist_n pulse in a stalled UNLOAD");

      // A 1 ns pulse in mid-traffic
      faulty_setup();
      model.run();
      start_test();
      wait_bist_cycles(1200);
      bist_reset_then_read("1 ns rst_bist_n pulse in mid-traffic", 1ns);
      wait_ready_after_bist_reset("1 ns rst_bist_n pulse in mid-traffic");
      check_reset_values("after a 1 ns rst_bist_n pulse in mid-traffic");
      clear_faults();

      // READs of a tile register met by rst_bist_n while the request or its
      // answer crosses between the clocks. STATUS of tiles 1 to 3 holds the
      // tile number in [9:8] before the reset and after it, so every answer
      // is RESET, or OK with that value.
      for (int k = 0; k < 80; k++) begin
        int unsigned accepted;
        int          tile;
        logic [31:0] wanted;
        tile = 1 + k % 3;
        wanted = 32'(tile) << 8;
        accepted = words_accepted;
        transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(tile, TILE_STATUS)});
        while (words_accepted == accepted) @(negedge clk_host);
        #(8ns + (k % 40) * 0.5ns);
        drive_bist_reset(1'b0);
        #((k < 40) ? 0.4ns : 12ns);
        drive_bist_reset(1'b1);
        reset_model_setting();
        capture_wrap = 1'b0;
        receive_response(OPCODE_READ, status, payload);
        if (status == STATUS_OK && (payload.size() != 1 || payload[0] != wanted)) begin
          fail($sformatf("READ of tile %0d STATUS met by rst_bist_n %0.1f ns after its header answered OK with %08h, expected %08h",
                         tile, 8.0 + (k % 40) * 0.5, payload[0], wanted));
        end
        if (status != STATUS_OK && status != STATUS_RESET) fail($sformatf("READ met by rst_bist_n answered status %0d", status));
        wait_ready_after_bist_reset($sformatf("rst_bist_n %0.1f ns after a READ's header", 8.0 + (k % 40) * 0.5));
      end

      // 1 ns pulses at eight phases of clk_host after a START. The clk_bist
      // side can leave reset before the clk_host side of the crossing has
      // seen it, and must not take the START held there as a new one.
      for (int k = 0; k < 8; k++) begin
        start_test();
        wait_bist_cycles(300);
        @(posedge clk_host);
        #(k * 0.5ns + 0.05ns);
        drive_bist_reset(1'b0);
        #(1ns);
        drive_bist_reset(1'b1);
        reset_model_setting();
        wait_ready_after_bist_reset($sformatf("1 ns rst_bist_n pulse %0.2f ns after a clk_host edge", k * 0.5 + 0.05));
        wait_bist_cycles(50);
        expect_top(TOP_STATUS, 0, $sformatf("1 ns rst_bist_n pulse %0.2f ns after a clk_host edge", k * 0.5 + 0.05));
        expect_top(TOP_RUN_CYCLES, 0, $sformatf("1 ns rst_bist_n pulse %0.2f ns after a clk_host edge", k * 0.5 + 0.05));
      end

      // A 1 ns pulse with [8] set and TOP_STATUS on the read mux. READs of
      // TOP_STATUS from the release on keep it there, and the first that
      // is answered must find [8] cleared.
      drop_setup(1);
      start_test();
      wait_idle("drop seen before rst_bist_n");
      expect_drop_seen("drop seen before rst_bist_n", 1'b1);
      drive_bist_reset(1'b0);
      #(1ns);
      drive_bist_reset(1'b1);
      offer_now({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
      reset_model_setting();
      capture_wrap = 1'b0;
      for (int i = 0; ; i++) begin
        receive_response(OPCODE_READ, status, payload);
        if (status == STATUS_OK) begin
          $display("rst_bist_n with drop seen: %0d READs of TOP_STATUS answered RESET after the release", i);
          if (payload.size() != 1 || payload[0][8]) fail($sformatf("drop seen: first READ after rst_bist_n gives TOP_STATUS %08h", payload[0]));
          break;
        end
        if (status != STATUS_RESET) fail($sformatf("drop seen: READ after rst_bist_n answered status %0d", status));
        if (i == 20) fatal("drop seen: READs after rst_bist_n still answer RESET");
        transmit_queue.push_back({OPCODE_READ, 16'h0000, top_address(TOP_STATUS)});
      end
      check_reset_values("after rst_bist_n with drop seen");
      clear_faults();
    endtask

    // The UNLOAD under way finishes with zero words and a RESET closing
    // word, and the READ queued behind it is answered next
    static task automatic bist_reset_then_read_pending(ref logic [127:0] stored[$], input int count, input bit stalled);
      logic [3:0]  status;
      logic [31:0] payload[$];
      int          sent;
      int          zero_from;
      drive_bist_reset(1'b0);
      #(1ns);
      drive_bist_reset(1'b1);
      if (stalled) begin
        #(300ns);
        ready_block = 1'b0;
      end
      transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(0, TILE_ALGORITHM)});
      reset_model_setting();
      capture_wrap = 1'b0;
      receive_response(OPCODE_UNLOAD, status, payload);
      if (status != STATUS_OK || payload.size() != 4 * count + 1) begin
        fail($sformatf("UNLOAD cut by rst_bist_n answered status %0d with %0d words", status, payload.size()));
      end else begin
        logic [31:0] closing;
        closing = payload[4*count];
        sent = int'(closing[15:0]);
        if (closing[31:28] != OPCODE_CLOSING || closing[27:24] != STATUS_RESET || sent >= count) begin
          fail($sformatf("UNLOAD cut by rst_bist_n closed with %08h", closing));
        end else begin
          $display("UNLOAD cut by rst_bist_n after %0d of %0d records", sent, count);
          zero_from = 4 * sent;
          for (int i = 0; i < 4 * count; i++) begin
            logic [31:0] wanted;
            wanted = stored[i/4][127 - 32 * (i % 4) -: 32];
            if (i < 4 * sent) begin
              if (payload[i] != wanted) fail($sformatf("UNLOAD cut by rst_bist_n: word %0d is %08h, expected %08h", i, payload[i], wanted));
            end else if (i < 4 * sent + 4 && zero_from == i && payload[i] == wanted) begin
              zero_from = i + 1;
            end else if (payload[i] != 0) begin
              fail($sformatf("UNLOAD cut by rst_bist_n: word %0d is %08h after the cut", i, payload[i]));
            end
          end
        end
      end
      receive_response(OPCODE_READ, status, payload);
      $display("READ behind the cut UNLOAD answered status %0d", status);
      if (status != STATUS_OK && status != STATUS_RESET) fail($sformatf("READ behind the cut UNLOAD answered status %0d", status));
      if (status == STATUS_OK && payload[0] != 0) fail($sformatf("READ behind the cut UNLOAD gives %08h", payload[0]));
    endtask

    // Register access, refused and bad commands, windows, snapshots
    static task automatic test_commands();
      tile_setting     s[4];
      tile_setting     broadcast;
      logic [31:0]     data;
      logic [3:0]      status;
      logic [31:0]     payload[$];
      logic [127:0]    records[$];
      logic [3:0]      bad_opcodes[5];
      int              capture;
      longint unsigned live[$];

      // Reset values and unused numbers
      check_reset_values("after power-on reset");
      expect_tile(0, 8'h09, 0, "unused tile register");
      expect_tile(1, 8'h18, 0, "unused tile register");
      expect_tile(2, 8'h29, 0, "unused tile register");
      expect_tile(3, 8'hFF, 0, "unused tile register");
      expect_top(8'h02, 0, "unused top register");
      expect_top(8'h18, 0, "unused top register");
      expect_top(8'h2B, 0, "unused top register");
      expect_top(8'h38, 0, "unused top register");

      // Read-back, tile by tile and broadcast
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 32'(t + 3);
        s[t].backgrounds = 32'h11 + 32'h20 * t;
        s[t].bank_enable = 32'(4'hF >> t);
        s[t].mode = 32'(t);
        s[t].window_address = 32'(16'hF000 + 16'h0101 * t);
        s[t].window_element = 32'(8'h70 + t);
        s[t].program_length = 32'(t + 2);
        for (int e = 0; e < 8; e++) s[t].program_element[e] = 32'h000F_FFFF & (32'h1234_5 * (e + 1) + t);
        configure_tile(t, s[t]);
      end
      for (int t = 0; t < 4; t++) begin
        expect_tile(t, TILE_ALGORITHM, s[t].algorithm, "read-back");
        expect_tile(t, TILE_BACKGROUNDS, s[t].backgrounds, "read-back");
        expect_tile(t, TILE_BANK_ENABLE, s[t].bank_enable, "read-back");
        expect_tile(t, TILE_MODE, s[t].mode, "read-back");
        expect_tile(t, TILE_WINDOW_ADDRESS, s[t].window_address, "read-back");
        expect_tile(t, TILE_WINDOW_ELEMENT, s[t].window_element, "read-back");
        expect_tile(t, TILE_PROGRAM_LENGTH, s[t].program_length, "read-back");
        for (int e = 0; e < 8; e++) expect_tile(t, TILE_PROGRAM_ELEMENT + e, s[t].program_element[e], "read-back");
        read_register({1'b0, 1'b1, 2'(t), 8'(TILE_WINDOW_ADDRESS)}, data);
        if (data != s[t].window_address) fail($sformatf("READ with bit 10 of tile %0d gives %08h", t, data));
      end
      write_register(tile_address(2, TILE_PROGRAM_LENGTH), 12);
      expect_tile(2, TILE_PROGRAM_LENGTH, 8, "PROGRAM_LENGTH above 8");
      model.setting[2].program_length = 8;
      broadcast = new();
      broadcast.mode = 32'h5;
      broadcast.window_element = 32'hA2;
      write_register(broadcast_address(TILE_MODE), broadcast.mode);
      write_register(broadcast_address(TILE_WINDOW_ELEMENT), broadcast.window_element);
      for (int t = 0; t < 4; t++) begin
        expect_tile(t, TILE_MODE, broadcast.mode, "broadcast");
        expect_tile(t, TILE_WINDOW_ELEMENT, broadcast.window_element, "broadcast");
        expect_tile(t, TILE_ALGORITHM, s[t].algorithm, "broadcast");
        model.setting[t].mode = broadcast.mode;
        model.setting[t].window_element = broadcast.window_element;
      end

      // Refused and ignored writes
      write_register(tile_address(1, TILE_CONTROL), 1, STATUS_BAD);
      write_register(broadcast_address(TILE_CONTROL), 1, STATUS_BAD);
      expect_top(TOP_STATUS, 0, "WRITE to CONTROL");
      write_register(tile_address(0, TILE_STATUS), 32'hFFFF_FFFF);
      expect_tile(0, TILE_STATUS, 0, "WRITE to STATUS");
      write_register(tile_address(3, TILE_STALL_CYCLES), 32'h55);
      expect_tile(3, TILE_STALL_CYCLES, 0, "WRITE to STALL_CYCLES");
      write_register(tile_address(3, 8'h0A), 32'h77);
      expect_tile(3, 8'h0A, 0, "WRITE to an unused tile register");
      write_register(top_address(TOP_RUN_CYCLES), 32'h99);
      expect_top(TOP_RUN_CYCLES, 0, "WRITE to RUN_CYCLES");
      write_register(top_address(TOP_CAPTURE_POINTER + 1), 32'h12);
      expect_top(TOP_CAPTURE_POINTER + 1, 0, "WRITE to CAPTURE_POINTER");
      write_register(top_address(8'h03), 32'h1);
      expect_top(8'h03, 0, "WRITE to an unused top register");
      write_register({1'b1, 3'b101, 8'(TOP_CAPTURE_MODE)}, 32'h1);
      expect_top(TOP_CAPTURE_MODE, 1, "WRITE to CAPTURE_MODE with bits 10:8 set");
      set_capture_mode(1'b0);

      // Bad commands consume their header only
      bad_opcodes = '{4'h0, 4'h7, 4'h8, 4'hD, 4'hF};
      foreach (bad_opcodes[i]) begin
        transmit_queue.push_back({bad_opcodes[i], 28'h123_4567});
        transmit_queue.push_back({OPCODE_READ, 16'hABCD, top_address(TOP_CAPTURE_MODE)});
        receive_response(bad_opcodes[i], status, payload);
        if (status != STATUS_BAD) fail($sformatf("opcode %0h answered status %0d", bad_opcodes[i], status));
        receive_response(OPCODE_READ, status, payload);
        if (status != STATUS_OK || payload.size() != 1 || payload[0] != 0) fail($sformatf("READ behind opcode %0h went wrong", bad_opcodes[i]));
      end
      for (int k = 0; k < 3; k++) begin
        int count;
        count = (k == 0) ? 0 : (k == 1) ? 257 : 511;
        transmit_queue.push_back(unload_header(1, 0, count));
        receive_response(OPCODE_UNLOAD, status, payload);
        if (status != STATUS_BAD) fail($sformatf("UNLOAD of %0d records answered status %0d", count, status));
      end
      plain_command(OPCODE_STOP);
      plain_command(OPCODE_SNAPSHOT);

      // Unlisted header bits are ignored
      transmit_queue.push_back({OPCODE_WRITE, 16'h5A5A, tile_address(2, TILE_ALGORITHM)});
      transmit_queue.push_back(32'h0000_0007);
      receive_response(OPCODE_WRITE, status, payload);
      if (status != STATUS_OK) fail($sformatf("WRITE with unlisted header bits answered status %0d", status));
      expect_tile(2, TILE_ALGORITHM, 7, "WRITE with unlisted header bits");
      model.setting[2].algorithm = 7;
      transmit_queue.push_back({OPCODE_STOP, 28'hFFF_FFFF});
      receive_response(OPCODE_STOP, status, payload);
      if (status != STATUS_OK) fail($sformatf("STOP with unlisted header bits answered status %0d", status));

      // The next header waits until the last word of a response has moved
      ready_block = 1'b1;
      begin
        int unsigned accepted;
        accepted = words_accepted;
        transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(1, TILE_MODE)});
        transmit_queue.push_back({OPCODE_READ, 16'h0000, tile_address(3, TILE_MODE)});
        #(200ns);
        if (words_accepted != accepted + 1) fail($sformatf("%0d headers taken while the first response waits", words_accepted - accepted));
        ready_block = 1'b0;
        receive_response(OPCODE_READ, status, payload);
        if (status != STATUS_OK || payload.size() != 1 || payload[0] != model.setting[1].mode) fail("first of two queued READs went wrong");
        receive_response(OPCODE_READ, status, payload);
        if (status != STATUS_OK || payload.size() != 1 || payload[0] != model.setting[3].mode) fail("second of two queued READs went wrong");
      end

      // A test with windows and planted cells, with commands while capturing
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 5;
        s[t].backgrounds = 32'h03;
      end
      s[0].window_address = 32'h8040;
      s[1].window_element = 32'h32;
      s[1].mode = 32'h2;
      s[2].window_address = 32'h7F00;
      s[2].window_element = 32'h51;
      s[3].window_address = 32'hC8C8;
      s[3].bank_enable = 32'hD;
      foreach (s[t]) configure_tile(t, s[t]);
      plant(0, 0, 64, 1, 1'b1);
      plant(0, 0, 63, 2, 1'b1);
      plant(0, 1, 129, 3, 1'b0);
      plant(0, 3, 100, 4, 1'b1);
      plant(1, 1, 20, 5, 1'b1);
      plant(1, 2, 21, 6, 1'b0);
      plant(2, 1, 127, 7, 1'b1);
      plant(2, 1, 128, 8, 1'b1);
      plant(2, 3, 40, 9, 1'b0);
      plant(3, 0, 200, 10, 1'b1);
      plant(3, 2, 100, 11, 1'b1);
      plant(3, 3, 201, 12, 1'b1);
      model.run();
      start_test();
      plain_command(OPCODE_START, STATUS_BUSY);
      write_register(tile_address(1, TILE_ALGORITHM), 1, STATUS_BUSY);
      write_register(broadcast_address(TILE_MODE), 1, STATUS_BUSY);
      write_register(top_address(TOP_CAPTURE_MODE), 1, STATUS_BUSY);
      transmit_queue.push_back(unload_header(0, 0, 1));
      receive_response(OPCODE_UNLOAD, status, payload);
      if (status != STATUS_BUSY) fail($sformatf("UNLOAD while capturing answered status %0d", status));
      write_register(top_address(TOP_RUN_CYCLES), 32'h0);
      read_top(TOP_STATUS, data);
      if (data[0] != 1'b1 || data[7:4] != 4'hF) fail($sformatf("TOP_STATUS reads %08h while all tiles run", data));
      for (int t = 0; t < 4; t++) begin
        read_tile(t, TILE_STATUS, data);
        if (data[9:8] != 2'(t) || !data[5] || data[3:0] != 4'(s[t].bank_enable)) fail($sformatf("tile %0d STATUS reads %08h while running", t, data));
      end
      plain_command(OPCODE_SNAPSHOT);
      expect_tile(1, TILE_ALGORITHM, 5, "refused WRITE");
      expect_tile(2, TILE_MODE, 0, "refused WRITE");
      expect_top(TOP_CAPTURE_MODE, 0, "refused WRITE");
      wait_idle("windows");
      check_capture("capture windows", 4'b1111);

      // Snapshots equal the counters once idle
      plain_command(OPCODE_SNAPSHOT);
      read_counters(1'b0);
      foreach (top_capture_writes[c]) live.push_back(top_capture_writes[c]);
      foreach (top_link_beats[t]) live.push_back(top_link_beats[t]);
      live.push_back(top_full_cycles);
      live.push_back(top_full_records);
      live.push_back(top_run_cycles);
      live.push_back(top_merge_hits);
      foreach (tile_stall[t]) live.push_back(tile_stall[t]);
      foreach (tile_operations[t, b]) live.push_back(tile_operations[t][b]);
      foreach (tile_active[t, b]) live.push_back(tile_active[t][b]);
      read_counters(1'b1);
      begin
        longint unsigned snapshot[$];
        foreach (top_capture_writes[c]) snapshot.push_back(top_capture_writes[c]);
        foreach (top_link_beats[t]) snapshot.push_back(top_link_beats[t]);
        snapshot.push_back(top_full_cycles);
        snapshot.push_back(top_full_records);
        snapshot.push_back(top_run_cycles);
        snapshot.push_back(top_merge_hits);
        foreach (tile_stall[t]) snapshot.push_back(tile_stall[t]);
        foreach (tile_operations[t, b]) snapshot.push_back(tile_operations[t][b]);
        foreach (tile_active[t, b]) snapshot.push_back(tile_active[t][b]);
        foreach (live[i]) begin
          if (snapshot[i] != live[i]) fail($sformatf("snapshot counter %0d reads %0d, the counter %0d", i, snapshot[i], live[i]));
        end
        if (live[10] == 0) fail("RUN_CYCLES is zero after a test");
      end

      // An UNLOAD that wraps from entry 255 to 0, with unlisted header bits
      // set and the host stalling the response
      capture = fullest_bank();
      if (captured[capture].size() >= 4) begin
        ready_block = 1'b1;
        transmit_queue.push_back(unload_header(capture, 254, 6) | 32'h0C00_FE00);
        #(300ns);
        ready_block = 1'b0;
        begin
          logic [3:0] closing_status;
          int         closing_count;
          receive_unload(6, status, records, closing_status, closing_count);
          if (status != STATUS_OK || closing_status != STATUS_OK || closing_count != 6) fail("UNLOAD across entry 255 went wrong");
          for (int i = 0; i < 4; i++) begin
            if (records.size() == 6 && records[2 + i] != captured[capture][i]) fail($sformatf("UNLOAD across entry 255: entry %0d differs", i));
          end
        end
      end

      // Banks with nothing to run finish at once. Bank 3 skips background 6.
      clear_faults();
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 5;
      end
      s[0].algorithm = 9;
      s[1].algorithm = 15;
      s[2].bank_enable = 0;
      s[3].algorithm = 0;
      s[3].backgrounds = 32'h40;
      foreach (s[t]) configure_tile(t, s[t]);
      run_and_check("nothing to run", 4'b1111);
      foreach (s[t]) begin
        s[t] = new();
        s[t].algorithm = 8;
        s[t].program_length = 0;
        s[t].program_element[0] = element_word(1'b0, "w0");
      end
      s[2].program_length = 1;
      s[3].algorithm = 5;
      s[3].program_length = 2;
      s[3].backgrounds = 0;
      foreach (s[t]) configure_tile(t, s[t]);
      run_and_check("an empty or single-element programmable list or background set", 4'b1111);

      // START and STOP back to back
      faulty_setup();
      transmit_queue.push_back({OPCODE_START, 28'h0});
      transmit_queue.push_back({OPCODE_STOP, 28'h0});
      receive_response(OPCODE_START, status, payload);
      if (status != STATUS_OK) fail($sformatf("START followed by STOP answered status %0d", status));
      receive_response(OPCODE_STOP, status, payload);
      if (status != STATUS_OK) fail($sformatf("STOP right behind START answered status %0d", status));
      wait_idle("START and STOP back to back");
      model.ambiguous = 0;
      model.notes.delete();
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_OPERATIONS + b, data);
          model.run_bank(t, b, longint'(data));
        end
      end
      check_capture("START and STOP back to back", 4'b1111);

      // STOP in mid-test, with tile 1 looping over two backgrounds: every
      // issued read is captured
      faulty_setup();
      s[1] = new();
      s[1].copy_from(model.setting[1]);
      s[1].algorithm = 0;
      s[1].mode = 32'h4;
      configure_tile(1, s[1]);
      start_test();
      wait_bist_cycles(2600);
      plain_command(OPCODE_STOP);
      wait_idle("STOP in mid-test");
      model.ambiguous = 0;
      model.notes.delete();
      for (int t = 0; t < 4; t++) begin
        for (int b = 0; b < 4; b++) begin
          read_tile(t, TILE_BANK_OPERATIONS + b, data);
          if (data == 0 || (t == 2 && data >= 15 * bank_words(b) * 2)) fail($sformatf("STOP: tile %0d bank %0d issued %0d operations", t, b, data));
          model.run_bank(t, b, longint'(data));
        end
      end
      check_capture("STOP in mid-test", 4'b1111);
      clear_faults();
    endtask

  endclass

  mbist_top dut (
    .clk_bist       (clk_bist),
    .clk_host       (clk_host),
    .rst_bist_n     (rst_bist_n),
    .rst_host_n     (rst_host_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_in_valid  (host_in_valid),
    .host_in_data   (host_in_data),
    .host_in_ready  (host_in_ready),
    .host_out_valid (host_out_valid),
    .host_out_data  (host_out_data),
    .host_out_ready (host_out_ready)
  );

  always @(reset_event) begin
    rst_bist_n = rst_bist_level;
    rst_host_n = rst_host_level;
  end

  always @(offer_event) begin
    host_in_data = offer_word;
    host_in_valid = 1'b1;
    offering = 1'b1;
  end

  always @(abort_event) begin
    offering = 1'b0;
    host_in_valid = 1'b0;
  end

  // Clocks
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;
    void'($value$plusargs("period_ns=%f", bist_period_ns));
    high_ps = int'(bist_period_ns * 500.0);
    low_ps = int'(bist_period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps) clk_bist = 1'b1;
      #(high_ps * 1ps) clk_bist = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("host_phase_ns=%f", host_phase_ns));
    #(host_phase_ns * 1ns);
    forever begin
      #(host_period_ns * 0.5ns);
      if (host_pause_ns > 0.0) #(host_pause_ns * 1ns);
      host_pause_ns = 0.0;
      clk_host = 1'b1;
      #(host_period_ns * 0.5ns) clk_host = 1'b0;
    end
  end

  always @(posedge clk_bist) bist_cycles <= bist_cycles + 1;
  always @(posedge clk_bist) bist_edge_time = $realtime;

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    bench::fatal($sformatf("watchdog after %0.1f us", watchdog_us));
  end

  // Host link, command side. Words are offered at the falling edge and
  // move at a rising edge with ready high.
  always @(negedge clk_host) begin
    if (!offering) begin
      if (transmit_queue.size() > 0 && !(gaps && $urandom_range(0, 3) == 0)) begin
        host_in_data = transmit_queue.pop_front();
        host_in_valid = 1'b1;
        offering = 1'b1;
      end else begin
        host_in_valid = 1'b0;
      end
    end
  end

  always @(posedge clk_host) begin
    if (offering && host_in_valid && host_in_ready) begin
      offering = 1'b0;
      words_accepted++;
      accept_time = $realtime;
      accept_cycle = bist_cycles;
    end
  end

  // Host link, response side
  always @(posedge clk_host) begin
    if (host_out_valid && host_out_ready) receive_queue.push_back(host_out_data);
  end

  always @(negedge clk_host) begin
    host_out_ready = !ready_block && !(gaps && $urandom_range(0, 3) == 0);
  end

  // A response word holds until it moves, and nothing moves while
  // rst_host_n is low. The domain sees the reset on the second edge
  // after it falls, because its synchronizer asserts on clock edges.
  always @(negedge rst_host_n) begin
    host_reset_time = $realtime;
    host_reset_cycle = host_cycles;
  end

  always @(posedge clk_host) begin
    if (monitor_on && rst_host_n && host_cycles > host_reset_cycle + 3 && out_waiting) begin
      if (!host_out_valid) bench::fail("host_out_valid fell before the word moved");
      else if (host_out_data != out_waiting_data) bench::fail("host_out_data changed before the word moved");
    end
    if (!rst_host_n && $realtime > host_reset_time) begin
      host_reset_edges++;
      if (monitor_on && host_reset_edges > 2 && (host_in_ready || host_out_valid)) begin
        bench::fail($sformatf("host link offers a transfer %0d clk_host edges into rst_host_n (ready %0d, valid %0d)",
                              host_reset_edges, host_in_ready, host_out_valid));
      end
    end else begin
      host_reset_edges = 0;
    end
    out_waiting = rst_host_n && host_out_valid && !host_out_ready;
    out_waiting_data = host_out_data;
  end

  always @(posedge rst_bist_n) bist_release_time = $realtime;

  always @(negedge rst_bist_n) begin
    bist_fall_time = $realtime;
    bench::forget_drop_reads();
  end

  always @(posedge clk_host) begin
    host_cycles++;
    if (offering && host_in_valid && host_in_ready) accept_host_cycle = host_cycles;
  end

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus_workload";
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("gaps")) gaps = 1'b1;
    if ($test$plusargs("capture_mode")) test_mode = 1'b1;
    void'($urandom(seed));
    $display("%s: clk_bist %0.3f ns, clk_host %0.1f ns, seed %0d, gaps %0d, test_mode %0d", test_name, bist_period_ns,
             host_period_ns, seed, gaps, test_mode);
    bench::reset_both();
    case (test_name)
      "virus_workload": bench::test_virus();
      "algorithms":     bench::test_algorithms();
      "merge":          bench::test_merge();
      "collision":      bench::test_collision();
      "overflow":       bench::test_overflow();
      "capture_full":   bench::test_capture_full();
      "reset_host":     bench::test_reset_host();
      "reset_bist":     bench::test_reset_bist();
      "commands":       bench::test_commands();
      default:          bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
