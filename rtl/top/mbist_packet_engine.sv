// Packet engine on clk_host. It takes one command at a time from host_in, checks what it can on
// its own (opcode, unload count, writes to tile register 0), passes the rest to the clk_bist side
// and sends the response on host_out. An unload streams its records from the unload FIFO. If
// the clk_bist side goes into reset during the stream, the remaining words are sent as zeros
// and the closing word reports RESET with the records sent so far.
module mbist_packet_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        host_in_valid,
  input  logic [31:0] host_in_data,
  output logic        host_in_ready,
  output logic        host_out_valid,
  output logic [31:0] host_out_data,
  input  logic        host_out_ready,
  output logic        request,
  output logic [31:0] request_header,
  output logic [31:0] request_data,
  input  logic        answer_valid,
  input  logic [3:0]  answer_status,
  input  logic [31:0] answer_data,
  input  logic        bist_ready,
  output logic        fifo_read,
  input  logic [31:0] fifo_data,
  input  logic        fifo_empty
);

  import mbist_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    DATA,
    ISSUE,
    WAIT,
    HEADER,
    PAYLOAD,
    STREAM,
    CLOSING,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        in_ready;
  logic        out_valid;
  logic [3:0]  status;
  logic [31:0] read_word;
  logic [10:0] words_left;
  logic [1:0]  word_index;
  logic [8:0]  records_sent;
  logic        aborted;
  logic [3:0]  grace;

  // Command fields
  logic [3:0]  opcode;
  logic [8:0]  unload_count;
  logic [3:0]  in_opcode;
  logic [8:0]  in_count;
  logic        in_count_bad;
  logic        tile_control_write;
  logic        in_take;

  assign opcode       = request_header[31:28];
  assign unload_count = request_header[8:0];
  assign in_opcode    = host_in_data[31:28];
  assign in_count     = host_in_data[8:0];
  assign in_count_bad = (in_count == 9'd0) || (in_count > 9'd256);
  assign in_take      = host_in_valid & in_ready;

  assign host_in_ready  = in_ready;
  assign host_out_valid = out_valid;

  // WRITE to tile register 0 is refused here, also as a broadcast
  assign tile_control_write = ~request_header[11] & (request_header[7:0] == TILE_CONTROL);

  // Output slot
  logic out_free;
  logic out_load;
  logic [31:0] out_word;

  assign out_free = ~out_valid | host_out_ready;

  // Response length
  logic [15:0] length;

  always_comb begin
    length = 16'd0;
    if (status == STATUS_OK) begin
      if (opcode == OP_READ) begin
        length = 16'd1;
      end else if (opcode == OP_UNLOAD) begin
        length = {5'd0, unload_count, 2'b00} + 16'd1;
      end
    end
  end

  // Next state and output word
  always_comb begin
    state_next = state;
    out_load   = 1'b0;
    out_word   = 32'd0;
    fifo_read  = 1'b0;
    request    = 1'b0;

    case (state)
      IDLE: begin
        if (in_take) begin
          if (in_opcode == OP_WRITE) begin
            state_next = DATA;
          end else if (in_opcode == OP_READ || in_opcode == OP_START || in_opcode == OP_STOP
                       || in_opcode == OP_SNAPSHOT || (in_opcode == OP_UNLOAD && !in_count_bad)) begin
            state_next = ISSUE;
          end else begin
            state_next = HEADER;
          end
        end
      end

      DATA: begin
        if (in_take) begin
          state_next = tile_control_write ? HEADER : ISSUE;
        end
      end

      // After our own reset the clk_bist side of the crossing leaves reset a few cycles later
      // than we do, so for the first eight cycles we wait for it instead of answering RESET
      ISSUE: begin
        if (bist_ready) begin
          request    = 1'b1;
          state_next = WAIT;
        end else if (grace == 4'd0) begin
          state_next = HEADER;
        end
      end

      WAIT: begin
        if (answer_valid || !bist_ready) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        if (out_free) begin
          out_load = 1'b1;
          out_word = {opcode, status, 8'd0, length};
          if (status == STATUS_OK && opcode == OP_READ) begin
            state_next = PAYLOAD;
          end else if (status == STATUS_OK && opcode == OP_UNLOAD) begin
            state_next = STREAM;
          end else begin
            state_next = DRAIN;
          end
        end
      end

      PAYLOAD: begin
        if (out_free) begin
          out_load   = 1'b1;
          out_word   = read_word;
          state_next = DRAIN;
        end
      end

      STREAM: begin
        if (words_left == 11'd0) begin
          state_next = CLOSING;
        end else if (out_free) begin
          if (aborted || !bist_ready) begin
            out_load = 1'b1;
          end else if (!fifo_empty) begin
            out_load  = 1'b1;
            out_word  = fifo_data;
            fifo_read = 1'b1;
          end
        end
      end

      CLOSING: begin
        if (out_free) begin
          out_load   = 1'b1;
          out_word   = {OP_CLOSING, aborted ? STATUS_RESET : STATUS_OK, 8'd0, 7'd0, records_sent};
          state_next = DRAIN;
        end
      end

      // The next header is taken only after the last word has moved
      DRAIN: begin
        if (out_free) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Engine registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      in_ready       <= 1'b0;
      out_valid      <= 1'b0;
      host_out_data  <= 32'd0;
      request_header <= 32'd0;
      request_data   <= 32'd0;
      status         <= STATUS_OK;
      read_word      <= 32'd0;
      words_left     <= 11'd0;
      word_index     <= 2'd0;
      records_sent   <= 9'd0;
      aborted        <= 1'b0;
      grace          <= 4'd8;
    end else begin
      state         <= state_next;
      in_ready      <= (state_next == IDLE) || (state_next == DATA);

      if (grace != 4'd0) begin
        grace <= grace - 4'd1;
      end

      if (out_load) begin
        out_valid     <= 1'b1;
        host_out_data <= out_word;
      end else if (host_out_ready) begin
        out_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (in_take) begin
            request_header <= host_in_data;
            request_data   <= 32'd0;
            status         <= (state_next == HEADER) ? STATUS_BAD : STATUS_OK;
          end
        end

        DATA: begin
          if (in_take) begin
            request_data <= host_in_data;
            if (tile_control_write) begin
              status <= STATUS_BAD;
            end
          end
        end

        ISSUE: begin
          if (!bist_ready && grace == 4'd0) begin
            status <= STATUS_RESET;
          end
        end

        WAIT: begin
          if (answer_valid) begin
            status    <= answer_status;
            read_word <= answer_data;
          end else if (!bist_ready) begin
            status <= STATUS_RESET;
          end
        end

        HEADER: begin
          words_left   <= {unload_count, 2'b00};
          word_index   <= 2'd0;
          records_sent <= 9'd0;
          aborted      <= 1'b0;
        end

        STREAM: begin
          if (!bist_ready) begin
            aborted <= 1'b1;
          end
          if (out_load) begin
            words_left <= words_left - 11'd1;
          end
          if (fifo_read) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              records_sent <= records_sent + 9'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
