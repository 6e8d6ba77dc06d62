rtl/common/mbist_pkg.sv
rtl/common/mbist_clock_gate.sv
rtl/common/mbist_sram_256x64.sv
rtl/common/mbist_sram_128x64.sv
rtl/common/mbist_sram_256x32.sv
rtl/tile/mbist_tile_counter.sv
rtl/tile/mbist_algorithm_store.sv
rtl/tile/mbist_generator.sv
rtl/tile/mbist_collar_pipeline.sv
rtl/tile/mbist_collar_256x64.sv
rtl/tile/mbist_collar_128x64.sv
rtl/tile/mbist_collar_256x32.sv
rtl/tile/mbist_fail_fifo.sv
rtl/tile/mbist_link.sv
rtl/tile/mbist_tile_config.sv
rtl/tile/mbist_tile.sv
