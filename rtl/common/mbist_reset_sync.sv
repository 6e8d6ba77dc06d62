// Reset synchronizer: catches an assertion of any length, then asserts
// and releases its output on clock edges only
module mbist_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The last stage has no asynchronous reset, so every register of the
  // domain sees the assertion on the same edge. The first two stages
  // stretch a short pulse to at least two cycles, so it can't be missed.
  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
  end

  // Test-mode bypass
  // In test mode the reset port drives the domain directly, so scan
  // patterns control it. The select is built from fixed cells, because
  // synthesis otherwise folds it into a gate whose consensus term keeps a
  // path from the raw reset open while test_mode is low.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (stage3_n),
    .Y  (reset_out_n)
  );

endmodule
