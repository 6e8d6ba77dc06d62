// Unload reader: reads a range of one capture bank and writes each record into the unload FIFO
// as four words, most significant first. Every word is a read of its own, issued only when the
// FIFO has room. We are the FIFO's only writer, so that room is still there when the data
// arrives two cycles later, and the SRAM output never has to hold.
module mbist_unload_reader (
  input  logic              clk,
  input  logic              reset,
  input  logic              launch,
  input  logic [1:0]        bank,
  input  logic [7:0]        first,
  input  logic [8:0]        count,
  output logic [3:0]        read_enable,
  output logic [7:0]        read_address,
  input  logic [3:0][127:0] read_data,
  input  logic              fifo_full,
  output logic              fifo_write,
  output logic [31:0]       fifo_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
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

        WAIT: begin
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

  // Word and bank select. Each bank's read data is first cut to the selected word, and that
  // word is already zero unless the bank is selected, so the bank select is a plain OR. Only 32
  // bits of each capture SRAM then travel to the FIFO, and each of the 16 selects drives 32
  // gates. The words are kept nets, so that synthesis leaves that order in place.
  logic [3:0]      bank_select;
  logic [3:0]      word_select;
  logic [3:0][3:0] select;
  (* keep *) logic [3:0][31:0] bank_word;

  always_comb begin
    bank_select = 4'b0000;
    bank_select[selected_bank] = 1'b1;
    word_select = 4'b0000;
    word_select[word] = 1'b1;
    for (int source = 0; source < 4; source++) begin
      select[source] = {4{bank_select[source]}} & word_select;
    end
  end

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      bank_word[source] = '0;
      for (int part = 0; part < 4; part++) begin
        bank_word[source] = bank_word[source] | ({32{select[source][part]}} & read_data[source][32 * part +: 32]);
      end
    end
    fifo_data = bank_word[0] | bank_word[1] | bank_word[2] | bank_word[3];
  end

  assign fifo_write = (state == WRITE);

endmodule
