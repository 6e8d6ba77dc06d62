rtl/top/mbist_input_buffer.sv
rtl/top/mbist_crossbar_port.sv
rtl/top/mbist_merge_buffer.sv
rtl/top/mbist_capture_bank.sv
rtl/top/mbist_counter.sv
rtl/top/mbist_top_registers.sv
rtl/top/mbist_config_master.sv
rtl/top/mbist_unload_reader.sv
rtl/top/mbist_async_fifo.sv
rtl/top/mbist_command_crossing.sv
rtl/top/mbist_packet_engine.sv
rtl/top/mbist_top.sv
