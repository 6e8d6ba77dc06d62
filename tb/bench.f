tb/sram_fault_pkg.sv
models/fakeram_256x64.sv
models/fakeram7_128x64.sv
models/fakeram7_256x32.sv
models/fakeram_256x128.sv
-f rtl/files_tile.f
rtl/common/mbist_sync.sv
rtl/common/mbist_reset_sync.sv
rtl/common/mbist_sram_256x128.sv
-f rtl/files_top.f
tb/mbist_ref_pkg.sv
tb/mbist_tb.sv
