// Input buffer of one tile link beside the crossbar.
// A record enters when the tile sees rec_ready high, so we keep our own copy of the tile's
// registered ready to know when a beat happens. The capture bank of a record is chosen on entry
// and kept one-hot beside it. rec_ready is high while at most one record is held, which leaves
// room for the two records that can still arrive after it falls.
module mbist_input_buffer #(
  parameter logic [1:0] TILE = 2'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  output logic [3:0]   head_request,
  output logic [127:0] head_record,
  input  logic         pop,
  output logic         occupied,
  output logic         beat
);

  logic         ready_copy;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic [3:0]   write_slot;
  logic [3:0]   read_slot;
  logic [3:0]   entry_valid;
  logic [1:0]   hash;
  logic [1:0]   target;
  logic [3:0]   target_onehot;
  logic [3:0]   entry_clk;
  logic [3:0][127:0] entry_record;
  logic [3:0][3:0]   entry_target;

  assign beat = rec_valid & ready_copy;

  // Capture bank select
  assign hash = rec_data[125:124] ^ rec_data[123:122] ^ rec_data[121:120] ^ rec_data[119:118] ^ rec_data[117:116];
  assign target = TILE ^ hash;

  always_comb begin
    target_onehot = 4'b0000;
    target_onehot[target] = 1'b1;
  end

  // Occupancy and head request. The next request is prepared from our own registers for
  // both values of pop, so that only the arriving record's target (gated by beat) and pop
  // come in at the last gates. Both arrive late, from the tile and the crossbar arbiters.
  logic [3:0] next_slot;
  logic [3:0] held_if_pop;
  logic [3:0] held_if_stay;
  logic       arrival_if_pop;
  logic       arrival_if_stay;
  (* keep *) logic [3:0] request_if_pop;
  (* keep *) logic [3:0] request_if_stay;

  always_comb begin
    count_next = count;
    if (beat && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !beat) begin
      count_next = count - 3'd1;
    end
  end

  assign next_slot = {read_slot[2:0], read_slot[3]};

  // Head candidates from our own registers. The last slot that holds a record, or that
  // takes the arriving one, wins, as in a loop over the slots. An arrival wins only where
  // no later slot holds a record.
  always_comb begin
    held_if_pop     = '0;
    held_if_stay    = '0;
    arrival_if_pop  = 1'b0;
    arrival_if_stay = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (next_slot[slot]) begin
        if (entry_valid[slot]) begin
          held_if_pop    = entry_target[slot];
          arrival_if_pop = 1'b0;
        end else if (write_slot[slot]) begin
          arrival_if_pop = 1'b1;
        end
      end
      if (read_slot[slot]) begin
        if (entry_valid[slot]) begin
          held_if_stay    = entry_target[slot];
          arrival_if_stay = 1'b0;
        end else if (write_slot[slot]) begin
          arrival_if_stay = 1'b1;
        end
      end
    end
  end

  // Late inputs last
  assign request_if_pop  = (beat && arrival_if_pop) ? target_onehot : held_if_pop;
  assign request_if_stay = (beat && arrival_if_stay) ? target_onehot : held_if_stay;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_ready    <= 1'b0;
      ready_copy   <= 1'b0;
      count        <= 3'd0;
      write_slot   <= 4'b0001;
      read_slot    <= 4'b0001;
      entry_valid  <= 4'b0000;
      head_request <= 4'b0000;
    end else begin
      // Ready follows the occupancy of this cycle, so two more beats can land after it
      // falls and all four entries are used
      rec_ready    <= count <= 3'd1;
      ready_copy   <= rec_ready;
      count        <= count_next;
      head_request <= pop ? request_if_pop : request_if_stay;
      if (beat) begin
        write_slot <= {write_slot[2:0], write_slot[3]};
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      entry_valid <= (entry_valid & ~(read_slot & {4{pop}})) | (write_slot & {4{beat}});
    end
  end

  assign occupied = |entry_valid;

  // Entries
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    mbist_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat & write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    // The merge count is zero on every link, so it is not stored
    logic [121:0] record;
    logic [3:0]   bank;

    always_ff @(posedge entry_clk[slot]) begin
      record <= {rec_data[127:102], rec_data[95:0]};
      bank   <= target_onehot;
    end

    assign entry_record[slot] = {record[121:96], 6'd0, record[95:0]};
    assign entry_target[slot] = bank;
  end

  // Head record
  always_comb begin
    head_record = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (read_slot[slot]) begin
        head_record = head_record | entry_record[slot];
      end
    end
  end

  // The tile can send two records after rec_ready falls, and the buffer must still have room.
  // The check starts at the first reset, because the state is random before it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end else if (checks_armed && beat) begin
      assert (count != 3'd4)
        else $error("input buffer written while full");
    end
  end

endmodule
