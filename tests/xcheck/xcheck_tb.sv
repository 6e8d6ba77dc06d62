`timescale 1ns/1ps

// Four-state check that no control output of mbist_top or of its tiles is unknown after reset
module xcheck_tb;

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
  logic        host_out_ready = 1'b1;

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

  always #0.4545 clk_bist = ~clk_bist;

  initial begin
    #1.37;
    forever #2.0 clk_host = ~clk_host;
  end

  // Control outputs, each judged from the given cycle of its own clock
  int unsigned bist_cycles = 0;
  int unsigned host_cycles = 0;
  int unsigned errors = 0;
  bit          judging = 1'b0;
  bit          seen_busy = 1'b0;

  wire [3:0] rec_valid  = {dut.u_tile_3.rec_valid, dut.u_tile_2.rec_valid, dut.u_tile_1.rec_valid,
                           dut.u_tile_0.rec_valid};
  wire [3:0] cfg_rvalid = {dut.u_tile_3.cfg_rvalid, dut.u_tile_2.cfg_rvalid, dut.u_tile_1.cfg_rvalid,
                           dut.u_tile_0.cfg_rvalid};
  wire [3:0] tile_busy  = {dut.u_tile_3.tile_busy, dut.u_tile_2.tile_busy, dut.u_tile_1.tile_busy,
                           dut.u_tile_0.tile_busy};

  task automatic report(string name, logic [3:0] value, string clock, int unsigned cycle);
    errors++;
    if (errors <= 20) $display("%0.3f ns: %s is %b at %s cycle %0d", $realtime, name, value, clock, cycle);
  endtask

  always @(posedge clk_host) begin
    host_cycles++;
    if (judging) begin
      if ($isunknown(host_in_ready)) report("host_in_ready", 4'(host_in_ready), "clk_host", host_cycles);
      if ($isunknown(host_out_valid)) report("host_out_valid", 4'(host_out_valid), "clk_host", host_cycles);
    end
  end

  always @(posedge clk_bist) begin
    bist_cycles++;
    if (judging) begin
      if ($isunknown(rec_valid)) report("rec_valid of tiles 3 to 0", rec_valid, "clk_bist", bist_cycles);
      if ($isunknown(cfg_rvalid)) report("cfg_rvalid of tiles 3 to 0", cfg_rvalid, "clk_bist", bist_cycles);
      if ($isunknown(tile_busy)) report("tile_busy of tiles 3 to 0", tile_busy, "clk_bist", bist_cycles);
      if (tile_busy === 4'b1111) seen_busy = 1'b1;
    end
  end

  // Host link
  task automatic send(logic [31:0] word);
    @(negedge clk_host);
    host_in_data  = word;
    host_in_valid = 1'b1;
    do @(posedge clk_host); while (!host_in_ready);
    @(negedge clk_host);
    host_in_valid = 1'b0;
  endtask

  task automatic receive(output logic [31:0] word);
    int unsigned waited = 0;
    do begin
      @(posedge clk_host);
      waited++;
    end while (host_out_valid !== 1'b1 && waited < 2000);
    word = host_out_data;
    if (waited >= 2000) begin
      errors++;
      $display("%0.3f ns: no response", $realtime);
    end
  endtask

  task automatic command(logic [31:0] header, int payload);
    logic [31:0] word;
    send(header);
    if (header[31:28] == 4'h1) send(32'd0);
    receive(word);
    if (word[31:28] !== header[31:28] || word[27:24] !== 4'd0) begin
      errors++;
      $display("%0.3f ns: response %h to %h", $realtime, word, header);
    end
    repeat (payload) receive(word);
  endtask

  // Reset asserted at time zero, outputs judged from the fourth edge of
  // each clock on, through the reset, a register read of each level and a
  // short test, until the capture has ended
  initial begin
    logic [31:0] status;
    fork
      begin
        repeat (4) @(posedge clk_bist);
        repeat (4) @(posedge clk_host);
        judging = 1'b1;
      end
      begin
        repeat (40) @(posedge clk_host);
      end
    join
    rst_bist_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (20) @(posedge clk_host);

    command(32'h2000_0800, 1);
    command(32'h2000_0301, 1);
    command(32'h1000_0402, 0);
    command(32'h4000_0000, 0);
    repeat (200) @(posedge clk_host);
    for (int poll = 0; poll < 100; poll++) begin
      send(32'h2000_0800);
      receive(status);
      receive(status);
      if (status[0] === 1'b0) break;
      repeat (20) @(posedge clk_host);
    end
    if (status[0] !== 1'b0 || !seen_busy) begin
      errors++;
      $display("%0.3f ns: the test did not run and end (TOP_STATUS %h, tiles busy %0d)", $realtime, status, seen_busy);
    end
    repeat (20) @(posedge clk_host);

    $display("%0d clk_bist and %0d clk_host cycles judged, %0d unknown outputs or protocol errors", bist_cycles,
             host_cycles, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #200us;
    $display("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
