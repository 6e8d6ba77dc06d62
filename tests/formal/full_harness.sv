// A capture bank against release 3.0's, on the same inputs from reset on: the read-back copies
// of full, wrapped and the pointer equal 3.0's flags and pointer one cycle before, and the
// write and drop events are equal. Since the copies follow the bank's own registers by one
// cycle, full equals 3.0's full at every cycle.
module full_harness (
  input logic         clk,
  input logic         reset,
  input logic         clear,
  input logic         wrap_mode,
  input logic         write_valid,
  input logic [127:0] write_record,
  input logic         read_enable,
  input logic [7:0]   read_address,
  input logic [3:0]   read_select
);

  logic [127:0] released_read_data;
  logic [7:0]   released_pointer;
  logic         released_full;
  logic         released_wrapped;
  logic         released_write_event;
  logic         released_drop_event;

  mbist_capture_bank_released u_released (
    .clk          (clk),
    .reset        (reset),
    .clear        (clear),
    .wrap_mode    (wrap_mode),
    .write_valid  (write_valid),
    .write_record (write_record),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (released_read_data),
    .pointer      (released_pointer),
    .full         (released_full),
    .wrapped      (released_wrapped),
    .write_event  (released_write_event),
    .drop_event   (released_drop_event)
  );

  logic [31:0] read_word;
  logic [7:0]  readback_pointer;
  logic        readback_full;
  logic        readback_wrapped;
  logic        write_event;
  logic        drop_event;

  mbist_capture_bank u_bank (
    .clk              (clk),
    .reset            (reset),
    .clear            (clear),
    .wrap_mode        (wrap_mode),
    .write_valid      (write_valid),
    .write_record     (write_record),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_select      (read_select),
    .read_word        (read_word),
    .readback_pointer (readback_pointer),
    .readback_full    (readback_full),
    .readback_wrapped (readback_wrapped),
    .write_event      (write_event),
    .drop_event       (drop_event)
  );

  // 3.0's flags and pointer one cycle behind, as the read-back copies are
  logic [7:0] released_pointer_seen;
  logic       released_full_seen;
  logic       released_wrapped_seen;

  always_ff @(posedge clk) begin
    released_pointer_seen <= released_pointer;
    released_full_seen    <= released_full;
    released_wrapped_seen <= released_wrapped;
  end

  // Both start in reset, and the copies are compared from the second cycle on
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles == 2'd0) begin
      assume (reset);
    end
    if (cycles != 2'd0) begin
      assert (write_event == released_write_event);
      assert (drop_event == released_drop_event);
    end
    if (cycles == 2'd2) begin
      assert (readback_full == released_full_seen);
      assert (readback_wrapped == released_wrapped_seen);
      assert (readback_pointer == released_pointer_seen);
    end
  end

endmodule
