# Sign-off of the tile partition, tested where it stands in mbist_top
include = "signoff/mbist_tile.limits.toml"
design = "designs/mbist_tile.json"

[files]
synth = "build/mbist_tile/synth.v"
def = "build/mbist_tile/final.def"
gds = "build/mbist_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbist_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbist_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mbist_tile.sdc"]

# Port budgets
# The top's side of each link needs about 360 ps of the 909 ps cycle
# (150 ps of repeated wire, clock-to-output or setup, 100 ps of skew), so
# 500 ps are outside the tile.
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
workload = "test=virus_workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# The requirement's power per SRAM less the macro's own Liberty power on the
# virus run (3.10 mW each), rounded up to 0.1 mW; the 256x32 macro's own
# power already exceeds its 2.5 mW, so it gets nothing (tests/targets)
macro_mw.fakeram_256x64 = 0.9
macro_mw.fakeram7_128x64 = 0.9

# The rest of the RTL around the tile, for the testbench only
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Structure
[[allow]]
what = "constant_output"
names = ["rec_data[96]", "rec_data[97]", "rec_data[98]", "rec_data[99]", "rec_data[100]", "rec_data[101]"]
reason = "the merge count field of a record is zero on every link and counts only in the top's merge buffers"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no tile register is wider than 20 bits; the widest is a programmable element"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset input is already synchronous, so the tile has no reset bypass for test_mode to select; the port keeps the tile's interface equal to the plan's"
