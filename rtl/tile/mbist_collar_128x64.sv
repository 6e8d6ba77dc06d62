// Collar of a 128x64 bank: SRAM and its test pipeline
module mbist_collar_128x64 #(
  parameter int BANK = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  input  logic                 op_valid,
  input  logic                 op_write,
  input  logic                 op_polarity,
  input  logic [6:0]           op_address,
  input  logic [2:0]           op_element,
  input  logic [2:0]           op_operation,
  input  logic [2:0]           op_background,
  input  logic [31:0]          operation_count,
  input  logic                 force_enable,
  input  logic                 force_even_only,
  input  logic [3:0]           algorithm,
  input  logic [7:0]           window_address_low,
  input  logic [7:0]           window_address_high,
  input  logic [3:0]           window_element_low,
  input  logic [3:0]           window_element_high,
  output logic                 record_write,
  output logic                 record_release,
  output logic [117:0]         record_data,
  output logic                 read_in_flight
);

  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  mbist_sram_128x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  mbist_collar_pipeline #(
    .WIDTH         (64),
    .ADDRESS_WIDTH (7),
    .BANK          (BANK)
  ) u_pipeline (
    .clk                 (clk),
    .reset               (reset),
    .start               (start),
    .op_valid            (op_valid),
    .op_write            (op_write),
    .op_polarity         (op_polarity),
    .op_address          (op_address),
    .op_element          (op_element),
    .op_operation        (op_operation),
    .op_background       (op_background),
    .operation_count     (operation_count),
    .force_enable        (force_enable),
    .force_even_only     (force_even_only),
    .algorithm           (algorithm),
    .window_address_low  (window_address_low),
    .window_address_high (window_address_high),
    .window_element_low  (window_element_low),
    .window_element_high (window_element_high),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_data     (sram_write_data),
    .sram_read_data      (sram_read_data),
    .record_write        (record_write),
    .record_release      (record_release),
    .record_data         (record_data),
    .read_in_flight      (read_in_flight)
  );

endmodule
