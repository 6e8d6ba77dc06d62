// Top registers: capture activity, counters with their snapshots, CAPTURE_MODE and the read mux.
// Capturing starts with an accepted START. Once the start has settled for eight cycles and the
// record path is seen empty, the merge buffers are flushed, and capturing ends when they are
// empty. Event inputs arrive from registers one cycle after the event.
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
  input  logic [3:0][7:0] pointer,
  input  logic [3:0]  full,
  input  logic [3:0]  wrapped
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

  // Counters, in the order of their register numbers from CAPTURE_DROPS
  logic [15:0][31:0] counter;
  logic [11:0]       bank_event;
  logic [11:0]       bank_held_step;
  logic              clear;
  logic [2:0]        full_records_step;
  logic [2:0]        merge_hits_step;

  assign bank_event = {beat_seen, write_event, drop_event};
  assign clear      = reset | start;

  assign full_records_step = 3'(full_event[0]) + 3'(full_event[1]) + 3'(full_event[2]) + 3'(full_event[3]);
  assign merge_hits_step   = 3'(hit_event[0]) + 3'(hit_event[1]) + 3'(hit_event[2]) + 3'(hit_event[3]);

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
    .step      (all_occupied_seen),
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
    .step      (capturing),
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
  // edge on which they count, and a clear in the same cycle wins, as it does for them.
  logic drop_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_seen <= 1'b0;
    end else if (|bank_held_step[3:0]) begin
      drop_seen <= 1'b1;
    end
  end

  // Snapshots of CAPTURE_WRITES to MERGE_HITS
  logic [11:0][31:0] snapshot_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_copy <= '0;
    end else if (snapshot) begin
      for (int index = 0; index < 12; index++) begin
        snapshot_copy[index] <= counter[4 + index];
      end
    end
  end

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (read_address == TOP_STATUS) begin
      read_value = {23'd0, drop_seen, tile_busy_seen, |wrapped, |full, flushing, capturing};
    end else if (read_address == TOP_CAPTURE_MODE) begin
      read_value = {31'd0, wrap_mode};
    end else if (read_address[7:2] == TOP_CAPTURE_POINTER[7:2]) begin
      read_value = {22'd0, wrapped[read_address[1:0]], full[read_address[1:0]], pointer[read_address[1:0]]};
    end else if (read_address >= TOP_CAPTURE_DROPS && read_address <= TOP_MERGE_HITS) begin
      read_value = counter[4'(read_address - TOP_CAPTURE_DROPS)];
    end else begin
      for (int index = 0; index < 12; index++) begin
        if (read_address == TOP_SNAPSHOT_BASE + 8'(index)) begin
          read_value = snapshot_copy[index];
        end
      end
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
