// Command crossing between the packet engine on clk_host and the configuration master on
// clk_bist. A request flips a toggle beside its held header and data, and the answer comes back
// the same way with its status and read data. The held words change only while no toggle is
// in flight, so each side takes them in the cycle after its synchronized toggle changes. A
// third synchronizer tells the engine whether the clk_bist side is out of reset.
//
// A reset pin reaches both sides. The clk_bist side enters reset on its second clk_bist edge
// after the pin falls, the clk_host side on its second clk_host edge, which is later while
// two clk_bist periods are shorter than one clk_host period. In between, the clk_host side can
// still see the answer toggle change, with an answer in flight or because the reset clears the
// toggle, and take the held answer words, so they reset to status RESET with no read data.
// The held request words are cleared when the clk_bist side is already in reset, and it stays
// there until the clk_host side has left reset.
module mbist_command_crossing (
  input  logic        host_clk,
  input  logic        host_reset,
  input  logic        request,
  input  logic [31:0] request_header,
  input  logic [31:0] request_data,
  output logic        answer_valid,
  output logic [3:0]  answer_status,
  output logic [31:0] answer_data,
  output logic        bist_ready,
  input  logic        bist_clk,
  input  logic        bist_reset,
  output logic        command_valid,
  output logic [31:0] command_header,
  output logic [31:0] command_data,
  input  logic        response_valid,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data
);

  import mbist_pkg::*;

  // clk_host side
  logic        request_toggle;
  logic [31:0] held_header;
  logic [31:0] held_data;
  logic        response_toggle_at_host;
  logic        response_seen;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      request_toggle <= 1'b0;
      held_header    <= 32'd0;
      held_data      <= 32'd0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
      held_header    <= request_header;
      held_data      <= request_data;
    end
  end

  // clk_bist side
  logic        request_toggle_at_bist;
  logic        request_seen;
  logic        response_toggle;
  logic [3:0]  held_status;
  logic [31:0] held_read_data;
  logic        alive;

  mbist_sync u_request_sync (
    .clk      (bist_clk),
    .reset    (bist_reset),
    .data_in  (request_toggle),
    .data_out (request_toggle_at_bist)
  );

  always_ff @(posedge bist_clk) begin
    if (bist_reset) begin
      request_seen   <= 1'b0;
      command_valid  <= 1'b0;
      command_header <= 32'd0;
      command_data   <= 32'd0;
    end else begin
      request_seen  <= request_toggle_at_bist;
      command_valid <= request_toggle_at_bist ^ request_seen;
      if (request_toggle_at_bist ^ request_seen) begin
        command_header <= held_header;
        command_data   <= held_data;
      end
    end
  end

  always_ff @(posedge bist_clk) begin
    if (bist_reset) begin
      response_toggle <= 1'b0;
      held_status     <= STATUS_RESET;
      held_read_data  <= 32'd0;
      alive           <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (response_valid) begin
        response_toggle <= ~response_toggle;
        held_status     <= response_status;
        held_read_data  <= response_data;
      end
    end
  end

  // Answer and reset state back on clk_host
  mbist_sync u_response_sync (
    .clk      (host_clk),
    .reset    (host_reset),
    .data_in  (response_toggle),
    .data_out (response_toggle_at_host)
  );

  mbist_sync u_alive_sync (
    .clk      (host_clk),
    .reset    (host_reset),
    .data_in  (alive),
    .data_out (bist_ready)
  );

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      response_seen <= 1'b0;
      answer_valid  <= 1'b0;
      answer_status <= 4'd0;
      answer_data   <= 32'd0;
    end else begin
      response_seen <= response_toggle_at_host;
      answer_valid  <= response_toggle_at_host ^ response_seen;
      if (response_toggle_at_host ^ response_seen) begin
        answer_status <= held_status;
        answer_data   <= held_read_data;
      end
    end
  end

endmodule
