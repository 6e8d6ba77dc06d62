// March operation generator of one bank.
// The position registers always hold the next operation to issue, and the
// operation register below them is the issued one that the collar takes.
// The descriptor of the next element and the next background are looked up
// one element ahead, so element, background and loop changes cost no cycle.
module mbist_generator #(
  parameter int ADDRESS_WIDTH    = 8,
  parameter int BACKGROUND_COUNT = 7
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     start,
  input  logic                     stop,
  input  logic                     counter_clear,
  input  logic                     hold,
  input  logic                     bank_enable,
  input  logic [6:0]               backgrounds,
  input  logic                     loop,
  input  logic [7:0][19:0]         element_table,
  input  logic [3:0]               element_count,
  output logic                     running,
  output logic                     op_valid,
  output logic                     op_write,
  output logic                     op_polarity,
  output logic [ADDRESS_WIDTH-1:0] op_address,
  output logic [2:0]               op_element,
  output logic [2:0]               op_operation,
  output logic [2:0]               op_background,
  output logic [31:0]              operation_count,
  output logic [31:0]              active_cycles
);

  typedef struct packed {
    logic       found;
    logic [2:0] index;
  } background_pick_t;

  // Lowest selected background at or above a given number
  function automatic background_pick_t pick_background(logic [6:0] set, logic [3:0] from);
    background_pick_t pick;
    pick = '0;
    for (int k = 6; k >= 0; k--) begin
      if (set[k] && 4'(k) >= from) begin
        pick.found = 1'b1;
        pick.index = 3'(k);
      end
    end
    return pick;
  endfunction

  logic [6:0] background_set;
  assign background_set = backgrounds & 7'((1 << BACKGROUND_COUNT) - 1);

  // Position of the next operation
  logic [ADDRESS_WIDTH-1:0] address;
  logic [2:0]               operation;
  logic [2:0]               element;
  logic [2:0]               background;
  logic                     order_down;
  logic [2:0]               last_operation;
  logic [15:0]              operations;
  logic                     last_element;
  logic [2:0]               next_element;
  logic [2:0]               element_after_next;
  logic [19:0]              next_descriptor;
  logic                     next_background_found;
  logic [2:0]               next_background;

  // Lookahead
  logic [2:0]       final_element;
  logic             next_is_last;
  logic             after_next_is_last;
  logic             single_element;
  background_pick_t first_pick;
  background_pick_t second_pick;
  background_pick_t after_next_pick;

  assign final_element = 3'(element_count - 4'd1);
  assign next_is_last = (next_element == final_element);
  assign after_next_is_last = (element_after_next == final_element);
  assign single_element = (element_count == 4'd1);
  assign first_pick = pick_background(background_set, 4'd0);
  assign second_pick = pick_background(background_set, {1'b0, first_pick.index} + 4'd1);
  assign after_next_pick = pick_background(background_set, {1'b0, next_background} + 4'd1);

  // Step decode, with the end of the element flagged one step ahead
  logic       issue;
  logic       address_last;
  logic       operation_last;
  logic [1:0] opcode;

  assign issue = running & ~hold;
  assign opcode = operations[2*operation +: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= bank_enable & (element_count != 4'd0) & first_pick.found;
    end else if (stop) begin
      running <= 1'b0;
    end else if (issue && operation_last && address_last && last_element && !next_background_found && !loop) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address <= {ADDRESS_WIDTH{element_table[0][0]}};
      operation <= 3'd0;
      operation_last <= (element_table[0][3:1] == 3'd0);
      address_last <= 1'b0;
      element <= 3'd0;
      {operations, last_operation, order_down} <= element_table[0];
      last_element <= single_element;
      next_element <= single_element ? 3'd0 : 3'd1;
      element_after_next <= (element_count <= 4'd2) ? 3'd0 : 3'd2;
      next_descriptor <= element_table[single_element ? 0 : 1];
      background <= first_pick.index;
      next_background_found <= second_pick.found;
      next_background <= second_pick.index;
    end else if (issue) begin
      if (!operation_last) begin
        operation <= operation + 3'd1;
        operation_last <= (operation + 3'd1 == last_operation);
      end else if (!address_last) begin
        operation <= 3'd0;
        operation_last <= (last_operation == 3'd0);
        address <= order_down ? address - 1'b1 : address + 1'b1;
        address_last <= order_down ? (address == ADDRESS_WIDTH'(1)) : (address == {{(ADDRESS_WIDTH-1){1'b1}}, 1'b0});
      end else begin
        operation <= 3'd0;
        operation_last <= (next_descriptor[3:1] == 3'd0);
        address_last <= 1'b0;
        address <= {ADDRESS_WIDTH{next_descriptor[0]}};
        element <= next_element;
        {operations, last_operation, order_down} <= next_descriptor;
        last_element <= next_is_last;
        next_element <= element_after_next;
        element_after_next <= after_next_is_last ? 3'd0 : element_after_next + 3'd1;
        next_descriptor <= element_table[element_after_next];
        if (last_element) begin
          if (next_background_found) begin
            background <= next_background;
            next_background_found <= after_next_pick.found;
            next_background <= after_next_pick.index;
          end else begin
            background <= first_pick.index;
            next_background_found <= second_pick.found;
            next_background <= second_pick.index;
          end
        end
      end
    end
  end

  // Issued operation
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_write <= opcode[1];
    op_polarity <= opcode[0];
    op_address <= address;
    op_element <= element;
    op_operation <= operation;
    op_background <= background;
  end

  // Bank counters
  mbist_tile_counter u_operations (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (op_valid),
    .count     (operation_count)
  );

  // The operation register is loaded in every cycle in which the bank runs
  // unheld, so its valid flag marks exactly those cycles one cycle later.
  // Counting it keeps both counters on one edge, so a snapshot sees them equal.
  mbist_tile_counter u_active (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (op_valid),
    .count     (active_cycles)
  );

endmodule
