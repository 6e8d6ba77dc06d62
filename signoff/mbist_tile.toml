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
# Each link group's budget is the top's side of it, measured flat at
# 833 ps (make port-sides), rounded up to 10 ps, plus 20 ps for the top's
# later changes. An output's side is the output delay that gives the
# tile's own reading the flat slack, an input's side its arrival at the
# tile's pin, both from the tile's mean register clock arrival, worst over
# bits and the four tiles. The sides were measured first on release 2.1
# timed at 833 ps, then on the first 3.0 trial laid out at 833 ps, whose
# top took less on every group but tile_busy, and the budgets follow the
# trial. Hold budgets stay 0: the flat reading of hold at every output
# is at least 9.9 ps above that, and every input arrives 12.8 ps or more
# after the mean clock.
#
#   group        side (ps), 2.1   side (ps), trial   budget (ps)
#   rec_data          613.2              483.9           510
#   rec_valid         591.4              496.7           520
#   cfg_rvalid        474.5              326.9           350
#   cfg_rdata         443.1              383.9           410
#   tile_busy         321.7              358.2           380
#   cfg_addr          570.4              402.1           430
#   cfg_write         562.7              345.6           370
#   cfg_wdata         483.8              404.2           430
#   rst_bist_n        473.1              413.1           440
#   cfg_valid         466.7              348.1           370
#   rec_ready         326.0              288.7           310
#   tile_id      static at the top                     500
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
name = "cfg_rvalid"
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_busy"
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_write"
input_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_bist_n"
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_valid"
input_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_ready"
input_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_data*"
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_valid"
output_ns = [0.0, 0.52]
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
# The requirement's power per SRAM at 1.2 GHz (its 1.1 GHz figures times
# 1.2/1.1: 4.36 mW for 256x64 and 128x64, 2.73 mW for 256x32) less the
# macro's own Liberty power on the virus run at 833 ps (3.10 mW at 909 ps
# times 1.2/1.1, about 3.38 mW), rounded up to 0.1 mW. The 256x32 macro's
# own power already exceeds its figure, so it gets nothing (tests/targets)
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_128x64 = 1.0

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
