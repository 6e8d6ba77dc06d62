// Top registers: capture activity, counters with their snapshots, CAPTURE_MODE and the read mux.
// Capturing starts with an accepted START. Once the start has settled for eight cycles and the
// record path is seen empty, the merge buffers are flushed, and capturing ends when they are
// empty. Event inputs arrive from registers one cycle after the event.
//
// Read-back stage: every source of the read mux is one register behind the state it shows, so
// that a read returns every bit of every register as it stood on one edge, and the runs from
// the sources into the read mux start at registers that drive nothing else. The capture banks
// register their pointer and flags beside them (read-back copies), the status bits are
// registered here, and the counters, their snapshots and drop_seen run one cycle behind, since
// their steps, clear and snapshot strobe pass one register before they reach them.
module mbist_top_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        snapshot,
  input  logic        mode_write,
  input  logic        mode_value,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic        capturing,
  output logic        flushing,
  output logic        wrap_mode,
  input  logic [3:0]  tile_busy,
  input  logic [3:0]  buffer_occupied,
  input  logic [3:0]  crossbar_occupied,
  input  logic [3:0]  merge_input_occupied,
  input  logic [3:0]  merge_pending,
  input  logic [3:0]  beat,
  input  logic        all_occupied,
  input  logic [3:0]  full_event,
  input  logic [3:0]  hit_event,
  input  logic [3:0]  write_event,
  input  logic [3:0]  drop_event,
  input  logic [3:0][7:0] readback_pointer,
  input  logic [3:0]  readback_full,
  input  logic [3:0]  readback_wrapped
);

  import mbist_pkg::*;

  // Registered inputs
  logic [3:0] tile_busy_seen;
  logic [3:0] beat_seen;
  logic       all_occupied_seen;
  logic       path_empty;
  logic       merge_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_busy_seen    <= 4'd0;
      beat_seen         <= 4'd0;
      all_occupied_seen <= 1'b0;
      path_empty        <= 1'b0;
      merge_empty       <= 1'b0;
    end else begin
      tile_busy_seen    <= tile_busy;
      beat_seen         <= beat;
      all_occupied_seen <= all_occupied;
      path_empty        <= ~|{tile_busy_seen, buffer_occupied, crossbar_occupied, merge_input_occupied};
      merge_empty       <= ~|merge_pending;
    end
  end

  // Capture activity
  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      flushing  <= 1'b0;
      settle    <= 4'd0;
    end else if (start) begin
      capturing <= 1'b1;
      flushing  <= 1'b0;
      settle    <= 4'd8;
    end else if (capturing && !flushing) begin
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end else if (path_empty) begin
        flushing <= 1'b1;
      end
    end else if (flushing && merge_empty) begin
      capturing <= 1'b0;
      flushing  <= 1'b0;
    end
  end

  // Capture mode
  always_ff @(posedge clk) begin
    if (reset) begin
      wrap_mode <= 1'b0;
    end else if (mode_write) begin
      wrap_mode <= mode_value;
    end
  end

  // Read-back stage of the status bits and of the counters' inputs. capturing_seen is both the
  // status bit and RUN_CYCLES' step, one cycle behind capturing as the other counters' steps
  // are behind theirs.
  logic        capturing_seen;
  logic        flushing_seen;
  logic        wrap_mode_seen;
  logic [3:0]  tile_busy_read;
  logic [11:0] bank_event_delayed;
  logic        all_occupied_delayed;
  logic [3:0]  full_event_delayed;
  logic [3:0]  hit_event_delayed;
  logic        clear_delayed;
  logic        snapshot_delayed;

  always_ff @(posedge clk) begin
    capturing_seen       <= capturing;
    flushing_seen        <= flushing;
    wrap_mode_seen       <= wrap_mode;
    tile_busy_read       <= tile_busy_seen;
    bank_event_delayed   <= {beat_seen, write_event, drop_event};
    all_occupied_delayed <= all_occupied_seen;
    full_event_delayed   <= full_event;
    hit_event_delayed    <= hit_event;
    clear_delayed        <= reset | start;
    snapshot_delayed     <= snapshot;
  end

  // Counters, in the order of their register numbers from CAPTURE_DROPS. Each counts its
  // delayed step and is cleared by the delayed clear, so it is one cycle behind.
  logic [15:0][31:0] counter;
  logic [11:0]       bank_event;
  logic [11:0]       bank_held_step;
  logic              clear;
  logic [2:0]        full_records_step;
  logic [2:0]        merge_hits_step;

  assign bank_event = bank_event_delayed;
  assign clear      = clear_delayed;

  assign full_records_step = 3'(full_event_delayed[0]) + 3'(full_event_delayed[1]) + 3'(full_event_delayed[2])
                           + 3'(full_event_delayed[3]);
  assign merge_hits_step   = 3'(hit_event_delayed[0]) + 3'(hit_event_delayed[1]) + 3'(hit_event_delayed[2])
                           + 3'(hit_event_delayed[3]);

  for (genvar index = 0; index < 12; index++) begin : g_bank_counter
    mbist_counter #(
      .STEP_WIDTH (1)
    ) u_counter (
      .clk       (clk),
      .clear     (clear),
      .step      (bank_event[index]),
      .count     (counter[index]),
      .held_step (bank_held_step[index])
    );
  end

  mbist_counter #(
    .STEP_WIDTH (1)
  ) u_full_cycles (
    .clk       (clk),
    .clear     (clear),
    .step      (all_occupied_delayed),
    .count     (counter[12]),
    .held_step ()
  );

  mbist_counter #(
    .STEP_WIDTH (3)
  ) u_full_records (
    .clk       (clk),
    .clear     (clear),
    .step      (full_records_step),
    .count     (counter[13]),
    .held_step ()
  );

  mbist_counter #(
    .STEP_WIDTH (1)
  ) u_run_cycles (
    .clk       (clk),
    .clear     (clear),
    .step      (capturing_seen),
    .count     (counter[14]),
    .held_step ()
  );

  mbist_counter #(
    .STEP_WIDTH (3)
  ) u_merge_hits (
    .clk       (clk),
    .clear     (clear),
    .step      (merge_hits_step),
    .count     (counter[15]),
    .held_step ()
  );

  // Drop seen. It is set from the held steps of the CAPTURE_DROPS counters, so it rises on the
  // edge on which they count, and a clear in the same cycle wins, as it does for them. It takes
  // their delayed clear, so it is one cycle behind with them.
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_seen <= 1'b0;
    end else if (|bank_held_step[3:0]) begin
      drop_seen <= 1'b1;
    end
  end

  // Snapshots of CAPTURE_WRITES to MERGE_HITS, taken on the delayed strobe from the counters,
  // which are one cycle behind as well
  logic [11:0][31:0] snapshot_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_copy <= '0;
    end else if (snapshot_delayed) begin
      for (int index = 0; index < 12; index++) begin
        snapshot_copy[index] <= counter[4 + index];
      end
    end
  end

  // Read mux
  // The address is decoded into one-hot selects, registered. The address is the command
  // crossing's header, which stays from the command's arrival until the next request, so the
  // selects registered on the edge after the arrival are those of the read while the mux's
  // output register takes the read-back stage's values of the command's cycle. Each source then
  // meets its select in one gate and an OR tree, with no decode behind the long runs from the
  // banks and the counters.
  logic        select_status;
  logic        select_mode;
  logic [3:0]  select_pointer;
  logic [15:0] select_counter;
  logic [11:0] select_snapshot;

  always_ff @(posedge clk) begin
    select_status <= (read_address == TOP_STATUS);
    select_mode   <= (read_address == TOP_CAPTURE_MODE);
    for (int index = 0; index < 4; index++) begin
      select_pointer[index] <= (read_address == TOP_CAPTURE_POINTER + 8'(index));
    end
    for (int index = 0; index < 16; index++) begin
      select_counter[index] <= (read_address == TOP_CAPTURE_DROPS + 8'(index));
    end
    for (int index = 0; index < 12; index++) begin
      select_snapshot[index] <= (read_address == TOP_SNAPSHOT_BASE + 8'(index));
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = {32{select_status}}
               & {23'd0, drop_seen, tile_busy_read, |readback_wrapped, |readback_full, flushing_seen, capturing_seen};
    read_value = read_value | ({32{select_mode}} & {31'd0, wrap_mode_seen});
    for (int index = 0; index < 4; index++) begin
      read_value = read_value | ({32{select_pointer[index]}}
                 & {22'd0, readback_wrapped[index], readback_full[index], readback_pointer[index]});
    end
    for (int index = 0; index < 16; index++) begin
      read_value = read_value | ({32{select_counter[index]}} & counter[index]);
    end
    for (int index = 0; index < 12; index++) begin
      read_value = read_value | ({32{select_snapshot[index]}} & snapshot_copy[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= 32'd0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
