// Capture bank: logs records from its merge buffer into a 256x128 SRAM at a write pointer,
// and lends the SRAM to the unload reader while nothing is being captured. The pointer and the
// flags leave the bank only as read-back copies registered here, one cycle behind, so that
// full and the pointer drive only the bank's own logic. For an unload, the bank registers the
// word of its read data that the unload reader selects, beside the SRAM, with a registered copy
// of the select; the word is zero unless the reader selects this bank.
module mbist_capture_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         wrap_mode,
  input  logic         write_valid,
  input  logic [127:0] write_record,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [3:0]   read_select,
  output logic [31:0]  read_word,
  output logic [7:0]   readback_pointer,
  output logic         readback_full,
  output logic         readback_wrapped,
  output logic         write_event,
  output logic         drop_event
);

  logic [127:0] read_data;
  logic [7:0] pointer;
  logic       full;
  logic       wrapped;
  logic       accept;
  logic       drop;
  logic [7:0] address;

  // A full bank in stop mode drops what arrives
  assign accept  = write_valid & (wrap_mode | ~full);
  assign drop    = write_valid & ~wrap_mode & full;
  assign address = accept ? pointer : read_address;

  mbist_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (accept | read_enable),
    .write      (accept),
    .address    (address),
    .write_data (write_record),
    .read_data  (read_data)
  );

  // Write pointer and flags. The pointer's increment carries out on the 256th write since
  // START, and that carry sets full in stop mode or wrapped in wrap mode. Neither flag is taken
  // from the pointer's next value, which is 0x00 after START as well.
  logic [7:0] pointer_next;
  logic       pointer_carry;

  assign {pointer_carry, pointer_next} = {1'b0, pointer} + 9'd1;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pointer <= 8'd0;
      wrapped <= 1'b0;
    end else if (accept) begin
      pointer <= pointer_next;
      if (pointer_carry && wrap_mode) begin
        wrapped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      full <= 1'b0;
    end else if (accept && pointer_carry && !wrap_mode) begin
      full <= 1'b1;
    end
  end

  // Unload word. The reader's select does not change from a word's read to its write, so its
  // copy here is in time for the SRAM's read data.
  logic [3:0]  select_copy;
  logic [31:0] word_next;

  always_comb begin
    word_next = '0;
    for (int part = 0; part < 4; part++) begin
      word_next = word_next | ({32{select_copy[part]}} & read_data[32 * part +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    select_copy <= read_select;
    read_word   <= word_next;
  end

  // Read-back copies
  always_ff @(posedge clk) begin
    readback_pointer <= pointer;
    readback_full    <= full;
    readback_wrapped <= wrapped;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_event <= 1'b0;
      drop_event  <= 1'b0;
    end else begin
      write_event <= accept;
      drop_event  <= drop;
    end
  end

endmodule
