// Asynchronous FIFO with Gray-coded pointers, written on one clock and read on another.
// Each side passes its Gray pointer to the other through a two-stage synchronizer, so full
// and empty are judged on a pointer that can only lag, never run ahead.
module mbist_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_binary_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic                push;
  logic                pop;

  // Write side
  assign push              = write_enable & ~write_full;
  assign write_binary_next = write_binary + (DEPTH_LOG2 + 1)'(push);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  mbist_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  assign write_full = (write_gray == {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]});

  // Storage
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            storage_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    mbist_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (push && (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(slot))),
      .scan_en   (scan_en),
      .gated_clk (storage_clk[slot])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge storage_clk[slot]) begin
      word <= write_data;
    end

    assign storage[slot] = word;
  end

  // Read side
  assign pop              = read_enable & ~read_empty;
  assign read_binary_next = read_binary + (DEPTH_LOG2 + 1)'(pop);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  mbist_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  assign read_empty = (read_gray == write_gray_at_read);
  assign read_data  = storage[read_binary[DEPTH_LOG2-1:0]];

endmodule
