// Tile registers, control pulses, stall counter and snapshots.
// Requests are registered on entry and decoded in the next cycle, so a write
// takes effect two cycles after it is sent and read data leaves from a
// register two cycles after the request.
module mbist_tile_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_rvalid,
  input  logic [1:0]       tile_id,
  input  logic [3:0]       running,
  input  logic             hold,
  input  logic             busy,
  input  logic [3:0][31:0] operation_count,
  input  logic [3:0][31:0] active_cycles,
  output logic             start,
  output logic             stop,
  output logic             counter_clear,
  output logic [3:0]       algorithm,
  output logic [6:0]       backgrounds,
  output logic [3:0]       bank_enable,
  output logic [2:0]       mode,
  output logic [15:0]      window_address,
  output logic [7:0]       window_element,
  output logic [3:0]       program_length,
  output logic [7:0][19:0] program_elements
);

  import mbist_pkg::*;

  // Request registers
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  logic write_access;
  logic read_access;

  assign write_access = request_valid & request_write;
  assign read_access = request_valid & ~request_write;

  // Control pulses
  logic snapshot;
  logic start_request;

  assign start_request = write_access && request_address == TILE_CONTROL && request_data[CONTROL_START];

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      stop <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      start <= start_request;
      stop <= write_access && request_address == TILE_CONTROL && request_data[CONTROL_STOP];
      snapshot <= write_access && request_address == TILE_CONTROL && request_data[CONTROL_SNAPSHOT];
    end
  end

  // Counter clear, a copy of the start pulse that is also set in reset, so
  // that no OR of the two sits behind the wide reset tree
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_clear <= 1'b1;
    end else begin
      counter_clear <= start_request;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      algorithm <= 4'd0;
      backgrounds <= 7'h01;
      bank_enable <= 4'hF;
      mode <= 3'd0;
      window_address <= 16'hFF00;
      window_element <= 8'hF0;
      program_length <= 4'd0;
    end else if (write_access) begin
      case (request_address)
        TILE_ALGORITHM: algorithm <= request_data[3:0];
        TILE_BACKGROUNDS: backgrounds <= request_data[6:0];
        TILE_BANK_ENABLE: bank_enable <= request_data[3:0];
        TILE_MODE: mode <= request_data[2:0];
        TILE_WINDOW_ADDRESS: window_address <= request_data[15:0];
        TILE_WINDOW_ELEMENT: window_element <= request_data[7:0];
        TILE_PROGRAM_LENGTH: program_length <= (request_data[3:0] > 4'd8) ? 4'd8 : request_data[3:0];
        default: ;
      endcase
    end
  end

  // Programmable list, one gated group per element
  for (genvar e = 0; e < 8; e++) begin : g_program
    logic        element_clk;
    logic [19:0] element;

    mbist_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset || (write_access && request_address == TILE_PROGRAM_ELEMENT + 8'(e))),
      .scan_en   (scan_en),
      .gated_clk (element_clk)
    );

    always_ff @(posedge element_clk) begin
      if (reset) begin
        element <= '0;
      end else begin
        element <= request_data[19:0];
      end
    end

    assign program_elements[e] = element;
  end

  // Stall counter
  logic [31:0] stall_cycles;

  mbist_tile_counter u_stall (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (hold & (|running)),
    .count     (stall_cycles)
  );

  // Snapshots
  logic [8:0][31:0] counters;
  logic [8:0][31:0] snapshots;
  logic             snapshot_clk;

  assign counters = {active_cycles, operation_count, stall_cycles};

  mbist_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (reset | snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshots <= '0;
    end else begin
      snapshots <= counters;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_address == TILE_STATUS) begin
      read_value = {22'd0, tile_id, 2'd0, busy, hold, running};
    end else if (request_address == TILE_ALGORITHM) begin
      read_value = {28'd0, algorithm};
    end else if (request_address == TILE_BACKGROUNDS) begin
      read_value = {25'd0, backgrounds};
    end else if (request_address == TILE_BANK_ENABLE) begin
      read_value = {28'd0, bank_enable};
    end else if (request_address == TILE_MODE) begin
      read_value = {29'd0, mode};
    end else if (request_address == TILE_WINDOW_ADDRESS) begin
      read_value = {16'd0, window_address};
    end else if (request_address == TILE_WINDOW_ELEMENT) begin
      read_value = {24'd0, window_element};
    end else if (request_address == TILE_PROGRAM_LENGTH) begin
      read_value = {28'd0, program_length};
    end else if (request_address[7:3] == TILE_PROGRAM_ELEMENT[7:3]) begin
      read_value = {12'd0, program_elements[request_address[2:0]]};
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (request_address == TILE_STALL_CYCLES + 8'(index)) begin
          read_value = counters[index];
        end
        if (request_address == TILE_SNAPSHOT_BASE + 8'(index)) begin
          read_value = snapshots[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= read_access;
      cfg_rdata <= read_access ? read_value : 32'd0;
    end
  end

endmodule
