// 32-bit event counter, split into bytes so that no carry runs beyond eight bits
module mbist_tile_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  // A byte steps when every lower byte is all ones, which registered flags
  // tell one step ahead
  logic [2:0] byte_full;
  logic [3:0] carry;

  assign carry[0] = increment;

  for (genvar k = 1; k < 4; k++) begin : g_carry
    assign carry[k] = carry[k-1] & byte_full[k-1];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      byte_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (carry[k]) begin
          count[8*k +: 8] <= count[8*k +: 8] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (carry[k]) begin
          byte_full[k] <= (count[8*k +: 8] == 8'hFE);
        end
      end
    end
  end

endmodule
