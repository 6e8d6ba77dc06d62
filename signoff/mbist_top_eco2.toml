# Sign-off of the top level with four hardened mbist_tile partitions, after ECO 2
include = ["signoff/mbist_top.limits.toml", "signoff/mbist_top.sources.toml"]
name = "mbist_top_eco2"
design = "designs/mbist_top_eco2.json"
patience = 3

[files]
synth = "build/mbist_top_eco2/synth.v"
def = "build/mbist_top_eco2/final.def"
gds = "build/mbist_top_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbist_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbist_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mbist_top.sdc"]

[[timing.clock]]
name = "clk_host"
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# At speed nothing outside uses the scan ports; a small budget keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's outline (runs/floorplan_study_1.rst)
[[goal]]
figure = "die_area_um2"
max = 100000

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "mbist_tile"
lef = "build/mbist_tile/views/mbist_tile.lef"
gds = "build/mbist_tile/final.gds"
lib = { slow = "build/mbist_tile/views/mbist_tile_slow.lib", typical = "build/mbist_tile/views/mbist_tile_typical.lib", fast = "build/mbist_tile/views/mbist_tile_fast.lib" }
report = "build/signoff/mbist_tile/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=virus_workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# The requirement's 6 mW per capture SRAM less its own Liberty power on the
# virus run (3.20 to 3.55 mW, the lowest taken), rounded up to 0.1 mW (tests/targets)
macro_mw.fakeram_256x128 = 2.8

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_bist_n", "rst_host_n"]
modes = ["func"]
reason = "each reset is caught by the asynchronous first stages of its synchronizers and reaches its domain through their synchronous last stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request_toggle", "u_command_crossing.response_toggle", "u_command_crossing.alive", "u_unload_fifo.write_gray", "u_unload_fifo.read_gray", "u_host_crossing_reset_sync.stage3_n"]
gated_by = ["release_delay[3]", "u_bist_crossing_reset_sync.stage3_n", "u_host_crossing_reset_sync.stage3_n"]
reason = "request and response toggles, the clk_bist side's out-of-reset flag, the Gray-coded FIFO pointers and the clk_host side's crossing reset each pass a two-stage synchronizer, cleared by the crossing reset of its side"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.held_header", "u_command_crossing.held_data", "u_command_crossing.held_status", "u_command_crossing.held_read_data", "u_unload_fifo.g_slot[*].word"]
reason = "held words are taken only in the cycle after the synchronized toggle changes, and FIFO words only behind the synchronized Gray write pointer"

# ECO 2 against the routed top of release 2.0, metal only
# Only pins are reconnected, so every cell keeps its master and place and
# the base layers stay those of 2.0. M8 and M9 are held whole, and M1 to
# M7 for every net but the patch's 24 (eco/drop_seen_edit.tcl): its 10
# new nets, the tie nets of clusters 13, 28 and 38, whose taken spares
# leave them, and the 11 nets of the start netlist that gain or lose a pin.
[frozen]
start = "build/mbist_top/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
except = [
  "eco2_drop_seen_*",
  "spare_13_tie", "spare_28_tie", "spare_38_tie",
  "_07847_", "_07849_", "_07851_", "_07853_",
  "net5849", "net4301", "net5666", "_10496_",
  "_18334_", "_06794_", "scan_en_tree_0_3486358",
]
reason = "the nets of ECO 2 are routed anew: the register's and the read term's own nets, the tie nets of the taken spares, and the start netlist's nets that gain a pin (held steps, clear, reset, address decode, scan enable) or lose one (the counter side of read_data[8]'s AND4, the scan hop that the register cuts)"

# The patch's own figures
# Cells: none added, removed, moved or resized, since the 10 cells are
# spares of 2.0. Nets: the patch routes 24 (10 new, 3 tie nets, 11 of the
# start netlist). The bar is that count and half again, 36, so that a
# second arrangement of the same gates stays within it.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36
