// Round-robin pick among the bank FIFOs into the record link register
module mbist_link (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   tile_id,
  input  logic         ready,
  input  logic [3:0]   not_empty,
  input  logic [117:0] head_0,
  input  logic [117:0] head_1,
  input  logic [117:0] head_2,
  input  logic [85:0]  head_3,
  output logic [3:0]   pop,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  // Grant: the lowest waiting bank above the last one served, else the
  // lowest waiting bank
  logic       load;
  logic [3:0] above_last;
  logic [3:0] masked;
  logic [3:0] candidates;
  logic [3:0] grant;
  logic       found;
  logic [1:0] bank;

  assign load = ~rec_valid | ready;
  assign masked = not_empty & above_last;
  assign candidates = (masked != 4'd0) ? masked : not_empty;
  assign found = |not_empty;

  always_comb begin
    grant = '0;
    for (int k = 3; k >= 0; k--) begin
      if (candidates[k]) begin
        grant = 4'(1) << k;
      end
    end
  end

  assign bank = {grant[3] | grant[2], grant[3] | grant[1]};
  assign pop = {4{load}} & grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
      above_last <= 4'b0000;
    end else if (load) begin
      rec_valid <= found;
      if (found) begin
        above_last <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
      end
    end
  end

  // Record register, loaded only when a record moves in
  logic [117:0] head;
  logic [117:0] head_3_wide;
  logic         record_clk;
  logic [119:0] record;

  assign head_3_wide = {head_3[85:32], 32'd0, head_3[31:0]};

  assign head = ({118{grant[0]}} & head_0)
              | ({118{grant[1]}} & head_1)
              | ({118{grant[2]}} & head_2)
              | ({118{grant[3]}} & head_3_wide);

  mbist_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (load & found),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {bank, head};
  end

  // Tile and merge count are constant per tile
  assign rec_data = {
    tile_id,
    record[119:118],
    record[117:96],
    6'd0,
    record[95:0]
  };

endmodule
