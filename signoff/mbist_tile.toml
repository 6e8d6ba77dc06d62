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
# 833 ps (make port-sides), rounded up to 10 ps, plus 20 ps. An output's
# side is the output delay that gives the tile's own reading the flat
# slack, an input's side its arrival at the tile's pin, both from the
# tile's mean register clock arrival, worst over bits and the four tiles.
# The top's side moves by up to 60 ps from one layout of the top to the
# next, so the budget takes the most of the 3.0 trials (trial_1 with the
# RTL of release 2.1, trials 3 to 6 with that of 3.0; runs/speed_1.rst),
# and the sides of the released layout are checked against it
# (runs/closure_1.rst). Release 2.1 at 833 ps is given beside. Hold
# budgets are 0 but for cfg_rdata and rec_data, whose hold sides fell to
# -2.2 and -2.1 ps (-10 ps).
#
#   group         2.1  trial_1 trial_3 trial_4 trial_5 trial_6  budget (ps)
#   rec_data      613.2   483.9   566.7   534.4   526.9   548.7      590
#   rec_valid     591.4   496.7   509.6   517.1   463.6   473.4      540
#   cfg_rvalid    474.5   326.9   398.7   349.0   437.9   414.9      460
#   cfg_rdata     443.1   383.9   412.7   423.3   430.1   448.5      470
#   tile_busy     321.7   358.2   340.6   338.2   340.2   342.6      380
#   cfg_addr      570.4   402.1   510.8   446.6   492.0   510.0      540
#   cfg_write     562.7   345.6   463.7   396.1   360.8   365.5      490
#   cfg_wdata     483.8   404.2   455.3   425.7   447.8   441.8      480
#   rst_bist_n    473.1   413.1   489.1   541.9   389.1   380.6      570
#   cfg_valid     466.7   348.1   415.6   394.4   416.7   466.4      490
#   rec_ready     326.0   288.7   304.6   304.6   337.9   339.0      360
#   tile_id     static at the top                                 500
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
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rdata*"
output_ns = [-0.01, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tile_busy"
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_write"
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_valid"
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_ready"
input_ns = [0.0, 0.36]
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
output_ns = [-0.01, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rec_valid"
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_bist_n"
input_ns = [0.0, 0.57]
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
