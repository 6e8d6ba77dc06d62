// MBIST tile: four SRAM banks under March test with their fail FIFOs and record link.
// Each bank has its own generator and collar, so every bank issues one
// operation per cycle while the tile is not held, and failing reads become
// records in the bank's FIFO. A read in the operation register is added to
// its bank's reserved count at the next edge, and the compare with the mark
// sets the hold register one edge later. Two more reads of the bank can
// therefore issue after the read that reaches the mark, so the count peaks at
// the mark plus two, and a mark of FIFO_DEPTH - 2 keeps every FIFO from being
// written while full.
module mbist_tile #(
  parameter int FIFO_DEPTH = 10
) (
  input  logic         clk_bist,
  input  logic         rst_bist_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [1:0]   tile_id,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  output logic         tile_busy
);

  localparam int HOLD_MARK = FIFO_DEPTH - 2;

  // Chains are stitched by the flow, and test_mode has no function in the
  // tile because its reset input is already synchronous
  assign scan_out = 4'd0;

  // Reset pipeline
  logic reset_stage;
  logic reset;

  always_ff @(posedge clk_bist) begin
    reset_stage <= ~rst_bist_n;
    reset <= reset_stage;
  end

  // Input registers
  logic [1:0] tile_number;
  logic       link_ready;

  always_ff @(posedge clk_bist) begin
    if (reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= rec_ready;
    end
  end

  always_ff @(posedge clk_bist) begin
    tile_number <= tile_id;
  end

  // Configuration block
  logic             start;
  logic             stop;
  logic             counter_clear;
  logic [3:0]       algorithm;
  logic [6:0]       backgrounds;
  logic [3:0]       bank_enable;
  logic [2:0]       mode;
  logic [15:0]      window_address;
  logic [7:0]       window_element;
  logic [3:0]       program_length;
  logic [7:0][19:0] program_elements;
  logic [3:0]       running;
  logic             hold;
  logic [3:0][31:0] operation_count;
  logic [3:0][31:0] active_cycles;

  mbist_tile_config u_config (
    .clk              (clk_bist),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid),
    .tile_id          (tile_number),
    .running          (running),
    .hold             (hold),
    .busy             (tile_busy),
    .operation_count  (operation_count),
    .active_cycles    (active_cycles),
    .start            (start),
    .stop             (stop),
    .counter_clear    (counter_clear),
    .algorithm        (algorithm),
    .backgrounds      (backgrounds),
    .bank_enable      (bank_enable),
    .mode             (mode),
    .window_address   (window_address),
    .window_element   (window_element),
    .program_length   (program_length),
    .program_elements (program_elements)
  );

  // Algorithm store
  logic [7:0][19:0] element_table;
  logic [3:0]       element_count;

  mbist_algorithm_store u_algorithm_store (
    .clk              (clk_bist),
    .algorithm        (algorithm),
    .program_length   (program_length),
    .program_elements (program_elements),
    .element_table    (element_table),
    .element_count    (element_count)
  );

  // Generators
  logic [3:0]       op_valid;
  logic [3:0]       op_write;
  logic [3:0]       op_polarity;
  logic [3:0][7:0]  op_address;
  logic [3:0][2:0]  op_element;
  logic [3:0][2:0]  op_operation;
  logic [3:0][2:0]  op_background;

  for (genvar b = 0; b < 4; b++) begin : g_generator
    localparam int ADDRESS_WIDTH = (b == 2) ? 7 : 8;

    logic [ADDRESS_WIDTH-1:0] address;

    mbist_generator #(
      .ADDRESS_WIDTH    (ADDRESS_WIDTH),
      .BACKGROUND_COUNT ((b == 3) ? 6 : 7)
    ) u_generator (
      .clk             (clk_bist),
      .reset           (reset),
      .start           (start),
      .stop            (stop),
      .counter_clear   (counter_clear),
      .hold            (hold),
      .bank_enable     (bank_enable[b]),
      .backgrounds     (backgrounds),
      .loop            (mode[2]),
      .element_table   (element_table),
      .element_count   (element_count),
      .running         (running[b]),
      .op_valid        (op_valid[b]),
      .op_write        (op_write[b]),
      .op_polarity     (op_polarity[b]),
      .op_address      (address),
      .op_element      (op_element[b]),
      .op_operation    (op_operation[b]),
      .op_background   (op_background[b]),
      .operation_count (operation_count[b]),
      .active_cycles   (active_cycles[b])
    );

    assign op_address[b] = 8'(address);
  end

  // Collars
  logic [3:0]   record_write;
  logic [3:0]   record_release;
  logic [117:0] record_0;
  logic [117:0] record_1;
  logic [117:0] record_2;
  logic [85:0]  record_3;
  logic [3:0]   read_in_flight;

  mbist_collar_256x64 #(
    .BANK (0)
  ) u_collar_0 (
    .clk                 (clk_bist),
    .reset               (reset),
    .start               (start),
    .op_valid            (op_valid[0]),
    .op_write            (op_write[0]),
    .op_polarity         (op_polarity[0]),
    .op_address          (op_address[0]),
    .op_element          (op_element[0]),
    .op_operation        (op_operation[0]),
    .op_background       (op_background[0]),
    .operation_count     (operation_count[0]),
    .force_enable        (mode[0]),
    .force_even_only     (mode[1]),
    .algorithm           (algorithm),
    .window_address_low  (window_address[7:0]),
    .window_address_high (window_address[15:8]),
    .window_element_low  (window_element[3:0]),
    .window_element_high (window_element[7:4]),
    .record_write        (record_write[0]),
    .record_release      (record_release[0]),
    .record_data         (record_0),
    .read_in_flight      (read_in_flight[0])
  );

  mbist_collar_256x64 #(
    .BANK (1)
  ) u_collar_1 (
    .clk                 (clk_bist),
    .reset               (reset),
    .start               (start),
    .op_valid            (op_valid[1]),
    .op_write            (op_write[1]),
    .op_polarity         (op_polarity[1]),
    .op_address          (op_address[1]),
    .op_element          (op_element[1]),
    .op_operation        (op_operation[1]),
    .op_background       (op_background[1]),
    .operation_count     (operation_count[1]),
    .force_enable        (mode[0]),
    .force_even_only     (mode[1]),
    .algorithm           (algorithm),
    .window_address_low  (window_address[7:0]),
    .window_address_high (window_address[15:8]),
    .window_element_low  (window_element[3:0]),
    .window_element_high (window_element[7:4]),
    .record_write        (record_write[1]),
    .record_release      (record_release[1]),
    .record_data         (record_1),
    .read_in_flight      (read_in_flight[1])
  );

  mbist_collar_128x64 #(
    .BANK (2)
  ) u_collar_2 (
    .clk                 (clk_bist),
    .reset               (reset),
    .start               (start),
    .op_valid            (op_valid[2]),
    .op_write            (op_write[2]),
    .op_polarity         (op_polarity[2]),
    .op_address          (op_address[2][6:0]),
    .op_element          (op_element[2]),
    .op_operation        (op_operation[2]),
    .op_background       (op_background[2]),
    .operation_count     (operation_count[2]),
    .force_enable        (mode[0]),
    .force_even_only     (mode[1]),
    .algorithm           (algorithm),
    .window_address_low  (window_address[7:0]),
    .window_address_high (window_address[15:8]),
    .window_element_low  (window_element[3:0]),
    .window_element_high (window_element[7:4]),
    .record_write        (record_write[2]),
    .record_release      (record_release[2]),
    .record_data         (record_2),
    .read_in_flight      (read_in_flight[2])
  );

  mbist_collar_256x32 #(
    .BANK (3)
  ) u_collar_3 (
    .clk                 (clk_bist),
    .reset               (reset),
    .start               (start),
    .op_valid            (op_valid[3]),
    .op_write            (op_write[3]),
    .op_polarity         (op_polarity[3]),
    .op_address          (op_address[3]),
    .op_element          (op_element[3]),
    .op_operation        (op_operation[3]),
    .op_background       (op_background[3]),
    .operation_count     (operation_count[3]),
    .force_enable        (mode[0]),
    .force_even_only     (mode[1]),
    .algorithm           (algorithm),
    .window_address_low  (window_address[7:0]),
    .window_address_high (window_address[15:8]),
    .window_element_low  (window_element[3:0]),
    .window_element_high (window_element[7:4]),
    .record_write        (record_write[3]),
    .record_release      (record_release[3]),
    .record_data         (record_3),
    .read_in_flight      (read_in_flight[3])
  );

  // Fail FIFOs
  logic [3:0]      pop;
  logic [3:0]      not_empty;
  logic [3:0][3:0] reserved_count;
  logic [117:0]    head_0;
  logic [117:0]    head_1;
  logic [117:0]    head_2;
  logic [85:0]     head_3;

  mbist_fail_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (118)
  ) u_fifo_0 (
    .clk            (clk_bist),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (op_valid[0] & ~op_write[0]),
    .release_entry  (record_release[0]),
    .write          (record_write[0]),
    .write_data     (record_0),
    .pop            (pop[0]),
    .head_data      (head_0),
    .not_empty      (not_empty[0]),
    .reserved_count (reserved_count[0])
  );

  mbist_fail_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (118)
  ) u_fifo_1 (
    .clk            (clk_bist),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (op_valid[1] & ~op_write[1]),
    .release_entry  (record_release[1]),
    .write          (record_write[1]),
    .write_data     (record_1),
    .pop            (pop[1]),
    .head_data      (head_1),
    .not_empty      (not_empty[1]),
    .reserved_count (reserved_count[1])
  );

  mbist_fail_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (118)
  ) u_fifo_2 (
    .clk            (clk_bist),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (op_valid[2] & ~op_write[2]),
    .release_entry  (record_release[2]),
    .write          (record_write[2]),
    .write_data     (record_2),
    .pop            (pop[2]),
    .head_data      (head_2),
    .not_empty      (not_empty[2]),
    .reserved_count (reserved_count[2])
  );

  mbist_fail_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (86)
  ) u_fifo_3 (
    .clk            (clk_bist),
    .reset          (reset),
    .scan_en        (scan_en),
    .reserve        (op_valid[3] & ~op_write[3]),
    .release_entry  (record_release[3]),
    .write          (record_write[3]),
    .write_data     (record_3),
    .pop            (pop[3]),
    .head_data      (head_3),
    .not_empty      (not_empty[3]),
    .reserved_count (reserved_count[3])
  );

  // Hold
  logic [3:0] at_mark;

  for (genvar b = 0; b < 4; b++) begin : g_mark
    assign at_mark[b] = (reserved_count[b] >= 4'(HOLD_MARK));
  end

  always_ff @(posedge clk_bist) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= |at_mark;
    end
  end

  // Record link
  mbist_link u_link (
    .clk       (clk_bist),
    .reset     (reset),
    .scan_en   (scan_en),
    .tile_id   (tile_number),
    .ready     (link_ready),
    .not_empty (not_empty),
    .head_0    (head_0),
    .head_1    (head_1),
    .head_2    (head_2),
    .head_3    (head_3),
    .pop       (pop),
    .rec_valid (rec_valid),
    .rec_data  (rec_data)
  );

  // Busy flag
  always_ff @(posedge clk_bist) begin
    if (reset) begin
      tile_busy <= 1'b0;
    end else begin
      tile_busy <= (|running) | (|read_in_flight) | (|not_empty) | rec_valid;
    end
  end

endmodule
