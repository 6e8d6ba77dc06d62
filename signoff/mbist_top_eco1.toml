# Sign-off of the top level with four hardened mbist_tile partitions, after ECO 1
include = ["signoff/mbist_top.limits.toml", "signoff/mbist_top.sources.toml"]
name = "mbist_top_eco1"
design = "designs/mbist_top_eco1.json"
patience = 3

[files]
synth = "build/mbist_top_eco1/synth.v"
def = "build/mbist_top_eco1/final.def"
gds = "build/mbist_top_eco1/final.gds"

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
# virus run (3.19 to 3.26 mW, the lowest taken), rounded up to 0.1 mW (tests/targets)
macro_mw.fakeram_256x128 = 2.9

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

# ECO 1 against the routed top of release 1.0
# The top's grid has shapes on every layer, and each new pin needs an M1
# or M2 connection, so M8 and M9 are held whole and M1 to M7 for every net
# but the patch's. The patch's 27 nets are its 8 new ones, the 2 old D
# nets of read_data[3:2], which lose the D pin to the new term, and the 17
# nets that gain a pin of it: 8 register address bits, 4 full and 4
# wrapped flags and the clk_bist reset (eco/top_status_edit.tcl).
[frozen]
start = "build/mbist_top/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
except = [
  "eco1_top_status_*",
  "net4757", "net8147", "net871", "_06781_", "_18049_", "_06783_", "net4879", "_06785_",
  "_07788_", "net9144", "_07793_", "_07795_",
  "_07824_", "_07825_", "_07826_", "_07827_",
  "net2651",
  "_18169_", "_18185_",
]
reason = "the nets of ECO 1 are routed anew: the new term's own nets, the D nets of read_data[3:2] and the source nets that gain one of its pins"

# The patch's own figures
# Cells: 2 four-input ANDs decode register address 0 from the address
# complements, 2 more find no bank full and none wrapped, 2 NOR2s gate
# each with the reset, and 2 AO31s OR the term into each D input, 8 in all.
# Nets: the 27 above. Fill gives way, and no start cell moves or changes.
[[goal]]
figure = "cells_added"
max = 8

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
max = 27
