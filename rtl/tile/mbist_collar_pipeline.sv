// Collar pipeline of one bank, from the issued operation to the FIFO write.
// The input registers drive the SRAM pins, the read data is registered as it
// leaves the SRAM, and the next stage compares it with an expected word that
// is formed there from a few control bits. The last stage builds the record,
// applies the capture window and either writes the FIFO or frees the entry.
module mbist_collar_pipeline #(
  parameter int WIDTH         = 64,
  parameter int ADDRESS_WIDTH = 8,
  parameter int BANK          = 0,
  parameter int RECORD_BITS   = 54 + WIDTH
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     start,
  input  logic                     op_valid,
  input  logic                     op_write,
  input  logic                     op_polarity,
  input  logic [ADDRESS_WIDTH-1:0] op_address,
  input  logic [2:0]               op_element,
  input  logic [2:0]               op_operation,
  input  logic [2:0]               op_background,
  input  logic [31:0]              operation_count,
  input  logic                     force_enable,
  input  logic                     force_even_only,
  input  logic [3:0]               algorithm,
  input  logic [7:0]               window_address_low,
  input  logic [7:0]               window_address_high,
  input  logic [3:0]               window_element_low,
  input  logic [3:0]               window_element_high,
  output logic                     sram_enable,
  output logic                     sram_write,
  output logic [ADDRESS_WIDTH-1:0] sram_address,
  output logic [WIDTH-1:0]         sram_write_data,
  input  logic [WIDTH-1:0]         sram_read_data,
  output logic                     record_write,
  output logic                     record_release,
  output logic [RECORD_BITS-1:0]   record_data,
  output logic                     read_in_flight
);

  // Background k sets bit i to bit k-1 of i
  function automatic logic [WIDTH-1:0] background_word(logic [2:0] background);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = (background != 3'd0) && ((i >> (background - 3'd1)) & 1) == 1;
    end
    return word;
  endfunction

  // Operation fields carried beside the data
  typedef struct packed {
    logic [31:0]              stamp;
    logic                     polarity;
    logic                     forced;
    logic                     force_odd;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [2:0]               element;
    logic [2:0]               operation;
    logic [2:0]               background;
  } side_t;

  // Force pattern phase, 0 for 0x5555 and 1 for 0xAAAA
  logic force_phase;
  logic forced;

  assign forced = force_enable & op_valid & ~op_write & (~force_even_only | ~op_address[0]);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      force_phase <= 1'(BANK % 2);
    end else if (forced) begin
      force_phase <= ~force_phase;
    end
  end

  // S1: SRAM input registers
  side_t input_side;
  logic  input_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      input_read <= 1'b0;
    end else begin
      sram_enable <= op_valid;
      input_read <= op_valid & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_write <= op_write;
    sram_address <= op_address;
    sram_write_data <= background_word(op_background) ^ {WIDTH{op_polarity}};
    input_side.stamp <= operation_count;
    input_side.polarity <= op_polarity;
    input_side.forced <= forced;
    input_side.force_odd <= force_phase;
    input_side.address <= op_address;
    input_side.element <= op_element;
    input_side.operation <= op_operation;
    input_side.background <= op_background;
  end

  // Stage of the SRAM access
  side_t access_side;
  logic  access_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= 1'b0;
    end else begin
      access_read <= input_read;
    end
  end

  always_ff @(posedge clk) begin
    access_side <= input_side;
  end

  // S2: read data registered as it leaves the SRAM
  side_t            data_side;
  logic             data_read;
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_read <= 1'b0;
    end else begin
      data_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
    data_side <= access_side;
  end

  // S3: compare and window
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] force_pattern;
  logic [7:0]       record_address;
  logic             address_inside;
  logic             element_inside;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      force_pattern[i] = data_side.forced & (data_side.force_odd == 1'(i % 2));
    end
  end

  assign expected = background_word(data_side.background) ^ {WIDTH{data_side.polarity}} ^ force_pattern;
  assign record_address = 8'(data_side.address);
  assign address_inside = (record_address >= window_address_low) && (record_address <= window_address_high);
  assign element_inside = ({1'b0, data_side.element} >= window_element_low) && ({1'b0, data_side.element} <= window_element_high);

  logic             compare_read;
  logic [WIDTH-1:0] fail_vector;
  logic             compare_inside;
  logic [7:0]       compare_address;
  logic [2:0]       compare_element;
  logic [2:0]       compare_operation;
  logic [2:0]       compare_background;
  logic [31:0]      compare_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_read <= 1'b0;
    end else begin
      compare_read <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    fail_vector <= read_data ^ expected;
    compare_inside <= address_inside & element_inside;
    compare_address <= record_address;
    compare_element <= data_side.element;
    compare_operation <= data_side.operation;
    compare_background <= data_side.background;
    compare_stamp <= data_side.stamp;
  end

  // S4: record and FIFO write
  logic keep;

  assign keep = compare_inside & (|fail_vector);
  assign record_write = compare_read & keep;
  assign record_release = compare_read & ~keep;
  assign record_data = {
    compare_address,
    algorithm,
    1'b0,
    compare_element,
    compare_operation,
    compare_background,
    compare_stamp,
    fail_vector
  };

  assign read_in_flight = (op_valid & ~op_write) | input_read | access_read | data_read | compare_read;

endmodule
