// Top sources for synthesis; the tiles come in as their abstract
rtl/common/mbist_pkg.sv
rtl/common/mbist_clock_gate.sv
rtl/common/mbist_sync.sv
rtl/common/mbist_reset_sync.sv
rtl/common/mbist_sram_256x128.sv
-f rtl/files_top.f
