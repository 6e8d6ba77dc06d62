// Two copies of mbist_top on the same inputs: u_orig as written and u_mut,
// in which the script ties u_command_crossing.alive to 1. The datapath
// blocks are cut out by the script, so their outputs are free.
module alive_harness #(
  parameter int MIN_BIST_EDGES = 4,
  parameter bit TEST_MODE = 1'b0
) (
  input logic        clk_bist,
  input logic        clk_host,
  input logic        rst_bist_n,
  input logic        rst_host_n,
  input logic        host_in_valid,
  input logic [31:0] host_in_data,
  input logic        host_out_ready
);

  // Tied to internal nets by the script after flatten
  logic orig_ready;
  logic mut_ready;
  logic orig_bist_side_reset;
  logic mut_bist_side_reset;
  logic mut_host_side_reset;

  logic [19:0] scan_out_orig, scan_out_mut;
  logic        in_ready_orig, in_ready_mut, out_valid_orig, out_valid_mut;
  logic [31:0] out_data_orig, out_data_mut;

  mbist_top u_orig (
    .clk_bist (clk_bist), .clk_host (clk_host), .rst_bist_n (rst_bist_n), .rst_host_n (rst_host_n),
    .test_mode (TEST_MODE), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out_orig),
    .host_in_valid (host_in_valid), .host_in_data (host_in_data), .host_in_ready (in_ready_orig),
    .host_out_valid (out_valid_orig), .host_out_data (out_data_orig), .host_out_ready (host_out_ready)
  );

  mbist_top u_mut (
    .clk_bist (clk_bist), .clk_host (clk_host), .rst_bist_n (rst_bist_n), .rst_host_n (rst_host_n),
    .test_mode (TEST_MODE), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out_mut),
    .host_in_valid (host_in_valid), .host_in_data (host_in_data), .host_in_ready (in_ready_mut),
    .host_out_valid (out_valid_mut), .host_out_data (out_data_mut), .host_out_ready (host_out_ready)
  );

  // Clock relation: at least MIN_BIST_EDGES rising edges of clk_bist
  // between two rising edges of clk_host (4 or 5 at 909 ps against 4 ns,
  // 6 or 7 at 600 ps), no two rising edges in one step
  logic [3:0] host_count = 4'd0;
  logic [3:0] bist_count = 4'd0;
  logic       clk_bist_before;
  logic       clk_host_before;

  always_ff @(posedge clk_bist) begin
    if (bist_count != 4'hF) bist_count <= bist_count + 4'd1;
  end

  always_ff @(posedge clk_host) begin
    if (host_count != 4'hF) host_count <= host_count + 4'd1;
  end

  step_delay u_bist_before (.d (clk_bist), .q (clk_bist_before));
  step_delay u_host_before (.d (clk_host), .q (clk_host_before));

  // Rising edges of clk_bist since the last rising edge of clk_host
  logic       bist_rise;
  logic       host_rise;
  logic [2:0] since_host;
  logic [2:0] since_host_next;

  assign bist_rise = clk_bist && !clk_bist_before;
  assign host_rise = clk_host && !clk_host_before;
  assign since_host_next = host_rise ? 3'd0 : (bist_rise && since_host != 3'd7) ? since_host + 3'd1 : since_host;
  step_delay #(.WIDTH (3)) u_since_host (.d (since_host_next), .q (since_host));

  // The clk_bist side of the crossing has been out of reset since the
  // clk_host side last left reset, which is what alive reports
  logic bist_side_was_up;
  logic bist_side_up_next;

  assign bist_side_up_next = !mut_host_side_reset && (bist_side_was_up || !mut_bist_side_reset);
  step_delay u_was_up (.d (bist_side_up_next), .q (bist_side_was_up));

  always_comb begin
    // Clocks
    assume (!(bist_rise && host_rise));
    if (host_count >= 4'd1 && host_rise) assume (since_host >= 3'(MIN_BIST_EDGES));

    // Power-on reset of both domains, then any reset at any time
    if (host_count < 4'd4 || bist_count < 4'd4) assume (!rst_bist_n && !rst_host_n);

    // Checked once the power-on reset has acted
    if (host_count >= 4'd4 && bist_count >= 4'd4) begin
      // Both copies see one reset structure
      assert (orig_bist_side_reset == mut_bist_side_reset);

      // The original reports the clk_bist side up only once it has come up.
      // In test mode the raw reset releases that side, so it counts as up
      // from the step the reset rises.
      assert (!orig_ready || bist_side_was_up || !mut_bist_side_reset || mut_host_side_reset);

      // Where the copies differ, the mutant is the one that is ready, and
      // its clk_bist side has come up as well
      assert (!orig_ready || mut_ready);
      assert (!mut_ready || bist_side_was_up || !mut_bist_side_reset || mut_host_side_reset);

      // The copies do differ, and both come up
      cover (mut_ready && !orig_ready);
      cover (orig_ready);
    end
  end

endmodule
