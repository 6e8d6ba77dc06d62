// Merge buffer of one capture bank, four entries kept in arrival order.
// Each record from the merge input register is compared with every pending entry in one cycle.
// A hit ORs its fail vector into the entry and counts the merge, a miss takes the tail slot.
// Entries only ever leave from the head, which is the oldest: on a miss into a full buffer, when
// the head is 64 cycles old, or while flushing. A record that hits the head as it leaves is
// merged into the copy that is written out.
module mbist_merge_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_record,
  input  logic         in_full,
  input  logic         flushing,
  output logic         out_valid,
  output logic [127:0] out_record,
  output logic         input_occupied,
  output logic         pending,
  output logic         hit_event,
  output logic         full_event
);

  import mbist_pkg::*;

  // Merge input register
  logic         incoming_valid;
  logic         incoming_full;
  logic [127:0] incoming_record;
  logic         incoming_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      incoming_full  <= 1'b0;
    end else begin
      incoming_valid <= in_valid;
      incoming_full  <= in_valid & in_full;
    end
  end

  mbist_clock_gate u_incoming_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_record <= in_record;
  end

  assign input_occupied = incoming_valid;

  // Record fields. The identity group never changes after allocation, the merge group
  // (merge count and fail vector) changes on every hit.
  logic [11:0] incoming_key;
  logic [57:0] incoming_identity;
  logic [69:0] incoming_merge;

  assign incoming_key      = incoming_record[127:116];
  assign incoming_identity = {incoming_record[127:102], incoming_record[95:64]};
  assign incoming_merge    = {incoming_record[101:96], incoming_record[63:0]};

  // Entry state
  logic [3:0]        valid;
  logic [3:0]        head;
  logic [3:0]        tail;
  logic [3:0]        expired;
  logic [3:0][5:0]   age;
  logic [3:0][57:0]  identity;
  logic [3:0][69:0]  merge;
  logic [3:0]        identity_clk;
  logic [3:0]        merge_clk;

  // Lookup
  logic [3:0] hit;
  logic       hit_any;
  logic       miss;
  logic       full;
  logic       head_expired;
  logic       head_hit;
  logic       retire;
  logic [3:0] allocate;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      hit[slot] = incoming_valid & valid[slot] & (identity[slot][57:46] == incoming_key);
    end
  end

  assign hit_any      = |hit;
  assign miss         = incoming_valid & ~hit_any;
  assign full         = &valid;
  assign head_expired = |(head & expired);
  assign head_hit     = |(head & hit);
  assign retire       = ((|valid) & (head_expired | flushing)) | (miss & full);
  assign allocate     = tail & {4{miss}};

  // Merged values per entry
  logic [3:0][69:0] merge_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      merge_next[slot] = incoming_merge;
      if (hit[slot]) begin
        merge_next[slot][63:0] = merge[slot][63:0] | incoming_merge[63:0];
        if (merge[slot][69:64] != 6'(MERGE_COUNT_MAX)) begin
          merge_next[slot][69:64] = merge[slot][69:64] + 6'd1;
        end else begin
          merge_next[slot][69:64] = merge[slot][69:64];
        end
      end
    end
  end

  // Entry registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    mbist_clock_gate u_identity_gate (
      .clk       (clk),
      .enable    (allocate[slot]),
      .scan_en   (scan_en),
      .gated_clk (identity_clk[slot])
    );

    mbist_clock_gate u_merge_gate (
      .clk       (clk),
      .enable    (allocate[slot] | hit[slot]),
      .scan_en   (scan_en),
      .gated_clk (merge_clk[slot])
    );

    logic [57:0] identity_value;
    logic [69:0] merge_value;

    always_ff @(posedge identity_clk[slot]) begin
      identity_value <= incoming_identity;
    end

    always_ff @(posedge merge_clk[slot]) begin
      merge_value <= merge_next[slot];
    end

    assign identity[slot] = identity_value;
    assign merge[slot]    = merge_value;
  end

  // Order and age
  always_ff @(posedge clk) begin
    if (reset) begin
      valid   <= 4'b0000;
      head    <= 4'b0001;
      tail    <= 4'b0001;
      expired <= 4'b0000;
      age     <= '0;
    end else begin
      valid <= (valid & ~(head & {4{retire}})) | allocate;
      if (retire) begin
        head <= {head[2:0], head[3]};
      end
      if (miss) begin
        tail <= {tail[2:0], tail[3]};
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (allocate[slot]) begin
          age[slot]     <= 6'd1;
          expired[slot] <= 1'b0;
        end else if (valid[slot]) begin
          age[slot]     <= age[slot] + 6'd1;
          expired[slot] <= expired[slot] | (age[slot] == 6'(MERGE_AGE_LIMIT - 1));
        end
      end
    end
  end

  // Write-out of the head
  logic [57:0] head_identity;
  logic [69:0] head_merge;
  logic [69:0] out_merge;
  logic        out_clk;

  always_comb begin
    head_identity = '0;
    head_merge    = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head[slot]) begin
        head_identity = head_identity | identity[slot];
        head_merge    = head_merge | merge[slot];
      end
    end
    out_merge = head_merge;
    if (head_hit) begin
      out_merge[63:0] = head_merge[63:0] | incoming_merge[63:0];
      if (head_merge[69:64] != 6'(MERGE_COUNT_MAX)) begin
        out_merge[69:64] = head_merge[69:64] + 6'd1;
      end
    end
  end

  mbist_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_record <= {head_identity[57:32], out_merge[69:64], head_identity[31:0], out_merge[63:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      hit_event  <= 1'b0;
      full_event <= 1'b0;
    end else begin
      out_valid  <= retire;
      hit_event  <= incoming_valid & hit_any;
      full_event <= incoming_valid & incoming_full;
    end
  end

  assign pending = (|valid) | out_valid;

endmodule
