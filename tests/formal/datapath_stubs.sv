// Empty copies of the datapath modules, cut out of the crossing proof
module mbist_tile #(
  parameter int FIFO_DEPTH = 10
) (
  input  logic         clk_bist,
  input  logic         rst_bist_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [1:0]   tile_id,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  output logic         tile_busy
);
endmodule

module mbist_input_buffer #(
  parameter logic [1:0] TILE = 2'd0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  output logic [3:0]   head_request,
  output logic [127:0] head_record,
  input  logic         pop,
  output logic         occupied,
  output logic         beat
);
endmodule

module mbist_crossbar_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        request,
  input  logic [3:0][127:0] head_record,
  input  logic              all_occupied,
  output logic [3:0]        grant,
  output logic              out_valid,
  output logic [127:0]      out_record,
  output logic              out_full
);
endmodule

module mbist_merge_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_record,
  input  logic         in_full,
  input  logic         flushing,
  output logic         out_valid,
  output logic [127:0] out_record,
  output logic         input_occupied,
  output logic         pending,
  output logic         hit_event,
  output logic         full_event
);
endmodule

module mbist_capture_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         wrap_mode,
  input  logic         write_valid,
  input  logic [127:0] write_record,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [3:0]   read_select,
  output logic [31:0]  read_word,
  output logic [7:0]   readback_pointer,
  output logic         readback_full,
  output logic         readback_wrapped,
  output logic         write_event,
  output logic         drop_event
);
endmodule

module mbist_top_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        snapshot,
  input  logic        mode_write,
  input  logic        mode_value,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic        capturing,
  output logic        flushing,
  output logic        wrap_mode,
  input  logic [3:0]  tile_busy,
  input  logic [3:0]  buffer_occupied,
  input  logic [3:0]  crossbar_occupied,
  input  logic [3:0]  merge_input_occupied,
  input  logic [3:0]  merge_pending,
  input  logic [3:0]  beat,
  input  logic        all_occupied,
  input  logic [3:0]  full_event,
  input  logic [3:0]  hit_event,
  input  logic [3:0]  write_event,
  input  logic [3:0]  drop_event,
  input  logic [3:0][7:0] readback_pointer,
  input  logic [3:0]  readback_full,
  input  logic [3:0]  readback_wrapped
);
endmodule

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
endmodule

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
endmodule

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
endmodule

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
endmodule

