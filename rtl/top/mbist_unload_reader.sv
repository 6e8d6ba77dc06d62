// Unload reader: reads a range of one capture bank and writes each record into the unload FIFO
// as four words, most significant first. Every word is a read of its own, issued only when the
// FIFO has room. The bank registers the selected word beside its SRAM, so the word arrives three
// cycles after the read is issued. We are the FIFO's only writer and keep one word in flight,
// so that room is still there when the word arrives, and the SRAM output never has to hold.
module mbist_unload_reader (
  input  logic              clk,
  input  logic              reset,
  input  logic              launch,
  input  logic [1:0]        bank,
  input  logic [7:0]        first,
  input  logic [8:0]        count,
  output logic [3:0]        read_enable,
  output logic [7:0]        read_address,
  output logic [3:0][3:0]   read_select,
  input  logic [3:0][31:0]  read_word,
  input  logic              fifo_full,
  output logic              fifo_write,
  output logic [31:0]       fifo_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    LATCH,
    WRITE
  } state_t;

  state_t     state;
  logic [1:0] selected_bank;
  logic [8:0] remaining;
  logic [1:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      selected_bank <= 2'd0;
      remaining     <= 9'd0;
      word          <= 2'd0;
      read_enable   <= 4'b0000;
      read_address  <= 8'd0;
    end else begin
      read_enable <= 4'b0000;

      case (state)
        IDLE: begin
          if (launch) begin
            selected_bank <= bank;
            read_address  <= first;
            remaining     <= count;
            word          <= 2'd3;
            state         <= READ;
          end
        end

        READ: begin
          if (!fifo_full) begin
            read_enable[selected_bank] <= 1'b1;
            state                      <= WAIT;
          end
        end

        // The SRAM reads on the edge that ends WAIT, and the bank registers the selected word
        // on the edge that ends LATCH
        WAIT: begin
          state <= LATCH;
        end

        LATCH: begin
          state <= WRITE;
        end

        WRITE: begin
          word  <= word - 2'd1;
          state <= READ;
          if (word == 2'd0) begin
            read_address <= read_address + 8'd1;
            remaining    <= remaining - 9'd1;
            if (remaining == 9'd1) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word and bank select, sent to every bank while an unload runs. Each bank cuts its read data
  // to the selected word beside its SRAM and registers it, zero unless the bank is selected, so
  // the bank select here is a plain OR of the four registered words.
  logic [3:0] bank_select;
  logic [3:0] word_select;

  always_comb begin
    bank_select = 4'b0000;
    bank_select[selected_bank] = 1'b1;
    word_select = 4'b0000;
    word_select[word] = 1'b1;
    for (int source = 0; source < 4; source++) begin
      read_select[source] = (state != IDLE) ? ({4{bank_select[source]}} & word_select) : 4'b0000;
    end
  end

  assign fifo_data = read_word[0] | read_word[1] | read_word[2] | read_word[3];

  assign fifo_write = (state == WRITE);

endmodule
