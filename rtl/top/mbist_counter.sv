// 32-bit event counter that adds a step of up to seven each cycle. The step is registered
// first, and the carry out of the low four bits is worked out one cycle ahead and kept in a
// register, so the high bits start from flip-flops. There the carry moves through the seven
// high nibbles by way of registered all-ones flags, one per nibble, and never ripples
// through more than seven flags and one nibble in a cycle.
module mbist_counter #(
  parameter int STEP_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count,
  output logic [STEP_WIDTH-1:0] held_step
);

  logic [STEP_WIDTH-1:0] step_held;
  logic                  carry_held;
  logic [4:0]            low_sum;
  logic [4:0]            low_sum_ahead;
  logic [6:0][3:0]       nibble;
  logic [6:0][3:0]       nibble_next;
  logic [6:0]            nibble_full;
  logic [6:0]            carry_in;

  // The step that the count takes on the next edge
  assign held_step = step_held;

  // Low bits, and the carry that the next step will make
  assign low_sum       = {1'b0, count[3:0]} + 5'(step_held);
  assign low_sum_ahead = {1'b0, low_sum[3:0]} + 5'(step);

  // High nibbles
  assign nibble = count[31:4];

  always_comb begin
    for (int group = 0; group < 7; group++) begin
      carry_in[group]    = carry_held & (&(nibble_full | ~7'((1 << group) - 1)));
      nibble_next[group] = nibble[group] + 4'(carry_in[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count       <= 32'd0;
      step_held   <= '0;
      carry_held  <= 1'b0;
      nibble_full <= 7'd0;
    end else begin
      count      <= {nibble_next, low_sum[3:0]};
      step_held  <= step;
      carry_held <= low_sum_ahead[4];
      for (int group = 0; group < 7; group++) begin
        nibble_full[group] <= &nibble_next[group];
      end
    end
  end

endmodule
