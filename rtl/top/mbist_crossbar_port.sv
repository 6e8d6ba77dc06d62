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
  logic [1:0]   granted_index;
  logic         granted;
  logic [127:0] selected_record;
  logic         record_clk;

  // Round-robin grant, starting after the last winner
  always_comb begin
    grant         = 4'b0000;
    granted_index = first_choice;
    for (int step = 3; step >= 0; step--) begin
      if (request[2'(first_choice + 2'(step))]) begin
        grant                                  = 4'b0000;
        grant[2'(first_choice + 2'(step))]     = 1'b1;
        granted_index                          = 2'(first_choice + 2'(step));
      end
    end
  end

  assign granted = |request;

  always_comb begin
    selected_record = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (grant[tile]) begin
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
        first_choice <= granted_index + 2'd1;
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
