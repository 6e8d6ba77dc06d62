// Crossbar output for one capture bank: a round-robin grant among the input buffer heads
// that request this bank, a 4:1 record mux and the crossbar register. A head that loses
// stays in its input buffer and asks again in the next cycle.
module mbist_crossbar_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        request,
  input  logic [3:0][127:0] head_record,
  input  logic              all_occupied,
  output logic [3:0]        grant,
  output logic              out_valid,
  output logic [127:0]      out_record,
  output logic              out_full
);

  logic [1:0]   first_choice;
  logic [3:0]   choice;
  logic [1:0]   next_choice;
  logic         granted;
  logic [127:0] selected_record;
  logic         record_clk;

  // Round-robin grant, starting after the last winner. A head wins if it asks and no head
  // asks from the first choice up to it, counted round the ring. We decode the first choice
  // from its register and write each grant in two levels, so the pop cone stays short.
  always_comb begin
    choice = 4'b0000;
    choice[first_choice] = 1'b1;
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_grant
    localparam int BEFORE_1 = (tile + 3) % 4;
    localparam int BEFORE_2 = (tile + 2) % 4;
    localparam int BEFORE_3 = (tile + 1) % 4;

    assign grant[tile] = request[tile] & (choice[tile]
                       | (choice[BEFORE_1] & ~request[BEFORE_1])
                       | (choice[BEFORE_2] & ~request[BEFORE_2] & ~request[BEFORE_1])
                       | (choice[BEFORE_3] & ~request[BEFORE_3] & ~request[BEFORE_2] & ~request[BEFORE_1]));
  end

  assign granted = |request;

  // The next first choice follows the winner
  assign next_choice = {grant[1] | grant[2], grant[0] | grant[2]};

  // Record mux on a select of its own. It is kept apart from the grant, which pops the heads,
  // so that its 128 loads do not slow the pop cone.
  (* keep *) logic [3:0] record_select;

  always_comb begin
    record_select = 4'b0000;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(first_choice + 2'(step))]) begin
        record_select                              = 4'b0000;
        record_select[2'(first_choice + 2'(step))] = 1'b1;
      end
    end
  end

  always_comb begin
    selected_record = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (record_select[tile]) begin
        selected_record = selected_record | head_record[tile];
      end
    end
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    if (reset) begin
      first_choice <= 2'd0;
      out_valid    <= 1'b0;
      out_full     <= 1'b0;
    end else begin
      if (granted) begin
        first_choice <= next_choice;
      end
      out_valid <= granted;
      out_full  <= granted & all_occupied;
    end
  end

  mbist_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    out_record <= selected_record;
  end

endmodule
