// Element list of the selected algorithm, from the stored set or the programmable list
module mbist_algorithm_store (
  input  logic             clk,
  input  logic [3:0]       algorithm,
  input  logic [3:0]       program_length,
  input  logic [7:0][19:0] program_elements,
  output logic [7:0][19:0] element_table,
  output logic [3:0]       element_count
);

  // Element format: [0] down, [3:1] operations minus one, [5:4] + 2i operation i
  // (0 r0, 1 r1, 2 w0, 3 w1)
  localparam logic [19:0] W0                   = 20'h00020;
  localparam logic [19:0] UP_R0                = 20'h00000;
  localparam logic [19:0] UP_R1                = 20'h00010;
  localparam logic [19:0] UP_R0_W1             = 20'h000C2;
  localparam logic [19:0] UP_R1_W0             = 20'h00092;
  localparam logic [19:0] DOWN_R0_W1           = 20'h000C3;
  localparam logic [19:0] DOWN_R1_W0           = 20'h00093;
  localparam logic [19:0] DOWN_R1_W0_R0        = 20'h00095;
  localparam logic [19:0] UP_R0_W1_R1          = 20'h001C4;
  localparam logic [19:0] UP_R0_W1_W0_W1       = 20'h00EC6;
  localparam logic [19:0] UP_R1_W0_W1          = 20'h00394;
  localparam logic [19:0] DOWN_R1_W0_W1_W0     = 20'h00B97;
  localparam logic [19:0] DOWN_R0_W1_W0        = 20'h002C5;
  localparam logic [19:0] UP_R0_W1_R1_W0_R0_W1 = 20'h0C9CA;

  logic [7:0][19:0] table_value;
  logic [3:0]       count_value;

  always_comb begin
    table_value = '0;
    count_value = 4'd0;
    case (algorithm)
      // MATS
      4'd0: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1;
        table_value[2] = UP_R1;
        count_value = 4'd3;
      end

      // MATS+
      4'd1: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1;
        table_value[2] = DOWN_R1_W0;
        count_value = 4'd3;
      end

      // MATS++
      4'd2: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1;
        table_value[2] = DOWN_R1_W0_R0;
        count_value = 4'd3;
      end

      // March X
      4'd3: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1;
        table_value[2] = DOWN_R1_W0;
        table_value[3] = UP_R0;
        count_value = 4'd4;
      end

      // March Y
      4'd4: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1_R1;
        table_value[2] = DOWN_R1_W0_R0;
        table_value[3] = UP_R0;
        count_value = 4'd4;
      end

      // March C-
      4'd5: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1;
        table_value[2] = UP_R1_W0;
        table_value[3] = DOWN_R0_W1;
        table_value[4] = DOWN_R1_W0;
        table_value[5] = UP_R0;
        count_value = 4'd6;
      end

      // March A
      4'd6: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1_W0_W1;
        table_value[2] = UP_R1_W0_W1;
        table_value[3] = DOWN_R1_W0_W1_W0;
        table_value[4] = DOWN_R0_W1_W0;
        count_value = 4'd5;
      end

      // March B
      4'd7: begin
        table_value[0] = W0;
        table_value[1] = UP_R0_W1_R1_W0_R0_W1;
        table_value[2] = UP_R1_W0_W1;
        table_value[3] = DOWN_R1_W0_W1_W0;
        table_value[4] = DOWN_R0_W1_W0;
        count_value = 4'd5;
      end

      // Programmable list
      4'd8: begin
        table_value = program_elements;
        count_value = program_length;
      end

      default: begin
        table_value = '0;
        count_value = 4'd0;
      end
    endcase
  end

  // Register the list to keep the decode out of the generator paths. It
  // follows a configuration write by one cycle, which is still before a
  // start sent right behind that write reaches the generators.
  always_ff @(posedge clk) begin
    element_table <= table_value;
    element_count <= count_value;
  end

endmodule
