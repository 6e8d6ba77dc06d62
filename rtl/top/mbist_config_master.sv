// Configuration master on clk_bist. It carries out one command from the host crossing at a time:
// tile register accesses over the cfg bus, top register accesses, START, STOP, SNAPSHOT and the
// launch of an unload, and answers with a status and read data. The tiles' answers come from
// the registers where they enter the top and are registered here again, so tile read data is
// taken two cycles after the tile raises cfg_rvalid. A top register read answers two cycles after the command, since the read mux's
// sources and its output are each a register. Commands that would disturb a capture answer BUSY.
module mbist_config_master (
  input  logic              clk,
  input  logic              reset,
  input  logic              command_valid,
  input  logic [31:0]       command_header,
  input  logic [31:0]       command_data,
  output logic              response_valid,
  output logic [3:0]        response_status,
  output logic [31:0]       response_data,
  input  logic              capturing,
  output logic              start,
  output logic              snapshot,
  output logic              mode_write,
  output logic              mode_value,
  output logic [7:0]        register_address,
  input  logic [31:0]       register_data,
  output logic              unload_launch,
  output logic [1:0]        unload_bank,
  output logic [7:0]        unload_first,
  output logic [8:0]        unload_count,
  output logic [3:0]        cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic [3:0]        cfg_rvalid
);

  import mbist_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    TILE_READ,
    TOP_READ,
    TOP_ANSWER
  } state_t;

  state_t state;

  // Command fields
  logic [3:0]  opcode;
  logic        tile_access;
  logic        broadcast;
  logic [1:0]  tile;
  logic [7:0]  number;
  logic [3:0]  tile_select;

  assign opcode      = command_header[31:28];
  assign tile_access = ~command_header[11];
  assign broadcast   = command_header[10];
  assign tile        = command_header[9:8];
  assign number      = command_header[7:0];

  always_comb begin
    tile_select = 4'b0000;
    tile_select[tile] = 1'b1;
  end

  assign register_address = number;
  assign unload_bank      = command_header[25:24];
  assign unload_first     = command_header[23:16];
  assign unload_count     = command_header[8:0];

  // Tile answers
  // They cross from the registers at the tiles' ports to the configuration master in a cycle of
  // their own, because the far tile is some 500 um away.
  logic [3:0][31:0] tile_rdata;
  logic [3:0]       tile_rvalid;

  always_ff @(posedge clk) begin
    tile_rdata <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_rvalid <= 4'b0000;
    end else begin
      tile_rvalid <= cfg_rvalid;
    end
  end

  // Tile read data is zero except from the tile that answers
  logic [31:0] tile_read_data;

  always_comb begin
    tile_read_data = '0;
    for (int index = 0; index < 4; index++) begin
      tile_read_data = tile_read_data | tile_rdata[index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      response_valid  <= 1'b0;
      response_status <= STATUS_OK;
      response_data   <= 32'd0;
      start           <= 1'b0;
      snapshot        <= 1'b0;
      mode_write      <= 1'b0;
      mode_value      <= 1'b0;
      unload_launch   <= 1'b0;
      cfg_valid       <= 4'b0000;
      cfg_write       <= 1'b0;
      cfg_addr        <= 8'd0;
      cfg_wdata       <= 32'd0;
    end else begin
      response_valid <= 1'b0;
      start          <= 1'b0;
      snapshot       <= 1'b0;
      mode_write     <= 1'b0;
      unload_launch  <= 1'b0;
      cfg_valid      <= 4'b0000;

      case (state)
        IDLE: begin
          if (command_valid) begin
            response_status <= STATUS_OK;
            response_data   <= 32'd0;
            response_valid  <= 1'b1;

            case (opcode)
              OP_WRITE: begin
                if (tile_access) begin
                  if (capturing) begin
                    response_status <= STATUS_BUSY;
                  end else begin
                    cfg_valid <= broadcast ? 4'b1111 : tile_select;
                    cfg_write <= 1'b1;
                    cfg_addr  <= number;
                    cfg_wdata <= command_data;
                  end
                end else if (number == TOP_CAPTURE_MODE) begin
                  if (capturing) begin
                    response_status <= STATUS_BUSY;
                  end else begin
                    mode_write <= 1'b1;
                    mode_value <= command_data[0];
                  end
                end
              end

              OP_READ: begin
                response_valid <= 1'b0;
                if (tile_access) begin
                  cfg_valid  <= tile_select;
                  cfg_write  <= 1'b0;
                  cfg_addr   <= number;
                  state      <= TILE_READ;
                end else begin
                  state <= TOP_READ;
                end
              end

              OP_START: begin
                if (capturing) begin
                  response_status <= STATUS_BUSY;
                end else begin
                  start     <= 1'b1;
                  cfg_valid <= 4'b1111;
                  cfg_write <= 1'b1;
                  cfg_addr  <= TILE_CONTROL;
                  cfg_wdata <= 32'd1 << CONTROL_START;
                end
              end

              OP_STOP: begin
                cfg_valid <= 4'b1111;
                cfg_write <= 1'b1;
                cfg_addr  <= TILE_CONTROL;
                cfg_wdata <= 32'd1 << CONTROL_STOP;
              end

              OP_SNAPSHOT: begin
                snapshot  <= 1'b1;
                cfg_valid <= 4'b1111;
                cfg_write <= 1'b1;
                cfg_addr  <= TILE_CONTROL;
                cfg_wdata <= 32'd1 << CONTROL_SNAPSHOT;
              end

              OP_UNLOAD: begin
                if (capturing) begin
                  response_status <= STATUS_BUSY;
                end else begin
                  unload_launch <= 1'b1;
                end
              end

              default: begin
                response_status <= STATUS_BAD;
              end
            endcase
          end
        end

        TILE_READ: begin
          if (|tile_rvalid) begin
            response_valid <= 1'b1;
            response_data  <= tile_read_data;
            state          <= IDLE;
          end
        end

        // The read mux's output register takes the read-back stage's values of the command's
        // cycle on this edge
        TOP_READ: begin
          state <= TOP_ANSWER;
        end

        TOP_ANSWER: begin
          response_valid <= 1'b1;
          response_data  <= register_data;
          state          <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
