// Shared constants of the record format, registers and packets
package mbist_pkg;

  // Fail record fields
  localparam int RECORD_WIDTH      = 128;
  localparam int TILE_MSB          = 127;
  localparam int BANK_MSB          = 125;
  localparam int ADDRESS_MSB       = 123;
  localparam int ALGORITHM_MSB     = 115;
  localparam int ELEMENT_MSB       = 111;
  localparam int OPERATION_MSB     = 107;
  localparam int BACKGROUND_MSB    = 104;
  localparam int MERGE_COUNT_MSB   = 101;
  localparam int STAMP_MSB         = 95;
  localparam int FAIL_VECTOR_MSB   = 63;
  localparam int KEY_WIDTH         = 12;
  localparam int MERGE_COUNT_MAX   = 63;

  // Host packet opcodes
  localparam logic [3:0] OP_WRITE    = 4'h1;
  localparam logic [3:0] OP_READ     = 4'h2;
  localparam logic [3:0] OP_UNLOAD   = 4'h3;
  localparam logic [3:0] OP_START    = 4'h4;
  localparam logic [3:0] OP_STOP     = 4'h5;
  localparam logic [3:0] OP_SNAPSHOT = 4'h6;
  localparam logic [3:0] OP_CLOSING  = 4'hE;

  // Response status
  localparam logic [3:0] STATUS_OK    = 4'd0;
  localparam logic [3:0] STATUS_BUSY  = 4'd1;
  localparam logic [3:0] STATUS_RESET = 4'd2;
  localparam logic [3:0] STATUS_BAD   = 4'd3;

  // Tile registers
  localparam logic [7:0] TILE_CONTROL            = 8'h00;
  localparam logic [7:0] TILE_STATUS             = 8'h01;
  localparam logic [7:0] TILE_ALGORITHM          = 8'h02;
  localparam logic [7:0] TILE_BACKGROUNDS        = 8'h03;
  localparam logic [7:0] TILE_BANK_ENABLE        = 8'h04;
  localparam logic [7:0] TILE_MODE               = 8'h05;
  localparam logic [7:0] TILE_WINDOW_ADDRESS     = 8'h06;
  localparam logic [7:0] TILE_WINDOW_ELEMENT     = 8'h07;
  localparam logic [7:0] TILE_PROGRAM_LENGTH     = 8'h08;
  localparam logic [7:0] TILE_PROGRAM_ELEMENT    = 8'h10;
  localparam logic [7:0] TILE_STALL_CYCLES       = 8'h20;
  localparam logic [7:0] TILE_BANK_OPERATIONS    = 8'h21;
  localparam logic [7:0] TILE_BANK_ACTIVE_CYCLES = 8'h25;
  localparam logic [7:0] TILE_SNAPSHOT_BASE      = 8'h30;

  localparam int CONTROL_START    = 0;
  localparam int CONTROL_STOP     = 1;
  localparam int CONTROL_SNAPSHOT = 2;

  // Top registers
  localparam logic [7:0] TOP_STATUS          = 8'h00;
  localparam logic [7:0] TOP_CAPTURE_MODE    = 8'h01;
  localparam logic [7:0] TOP_CAPTURE_POINTER = 8'h04;
  localparam logic [7:0] TOP_CAPTURE_DROPS   = 8'h08;
  localparam logic [7:0] TOP_CAPTURE_WRITES  = 8'h0C;
  localparam logic [7:0] TOP_LINK_BEATS      = 8'h10;
  localparam logic [7:0] TOP_FULL_CYCLES     = 8'h14;
  localparam logic [7:0] TOP_FULL_RECORDS    = 8'h15;
  localparam logic [7:0] TOP_RUN_CYCLES      = 8'h16;
  localparam logic [7:0] TOP_MERGE_HITS      = 8'h17;
  localparam logic [7:0] TOP_SNAPSHOT_BASE   = 8'h2C;

  // Merge buffer
  localparam int MERGE_ENTRIES   = 4;
  localparam int MERGE_AGE_LIMIT = 64;

endpackage
