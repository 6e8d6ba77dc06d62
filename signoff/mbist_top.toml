# Sign-off of the top level with four hardened mbist_tile partitions
include = ["signoff/mbist_top.limits.toml", "signoff/mbist_top.sources.toml"]
design = "designs/mbist_top.json"
patience = 3

[files]
synth = "build/mbist_top/synth.v"
def = "build/mbist_top/final.def"
gds = "build/mbist_top/final.gds"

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
# The requirement's power per capture SRAM at 1.2 GHz (6 mW at 1.1 GHz
# times 1.2/1.1, 6.55 mW) less its own Liberty power on the virus run at
# 833 ps, rounded up to 0.1 mW (make targets). On the top of 3.1 the SRAMs'
# own Liberty power is 3.382 to 3.385 mW (3.0's was at least 3.45), which
# leaves 3.165 mW to add, 3.2 rounded up.
macro_mw.fakeram_256x128 = 3.2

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
reason = "held words are taken only in the cycle after the synchronized toggle changes, and FIFO words only behind the synchronized Gray write pointer; under a reset the clk_bist side resets first and sets the held answer to status RESET with no data, the held request is cleared only when the clk_bist side is already in reset, and FIFO words are never cleared"
