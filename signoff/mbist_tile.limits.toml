# Ringsted-MBIST tile partition, placed four times in mbist_top
kind = "block"
kit = "asap7"

# Twice the planned 26,000 cells, as a ceiling on synthesis settings
cells = 52000

# 3% per rail at 1.25 times the virus power is 2.4% at the virus power.
# The tile takes 0.6% of it and the top 1.8%, since their drops add.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1.2 GHz speed grade from release 3.0 (0.909 ns up to release 2.1)
[[timing.clock]]
name = "clk_bist"
modes = ["func", "capture"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_bist"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# One operation per bank per cycle while the tile is not held
[[goal]]
figure = "bench_bank_ops_per_kcycle"
min = 1000

# Outline frozen with the RTL: 54% utilization at RTL freeze gave a die of
# 11,640 um2 (135.8 x 85.7 um, 1.58:1), and it may not grow
[[goal]]
figure = "die_area_um2"
max = 11700
