# Ringsted-MBIST top level, with four mbist_tile partitions
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

# 3% per rail at 1.25 times the virus power is 2.4% at the virus power.
# The top takes 1.8% of it and each tile 0.6%, since their drops add.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "clk_host"
modes = ["func", "capture"]
period_ns = 4.0

[[timing.clock]]
name = "clk_host"
modes = ["shift"]
period_ns = 10.0

# Host link, counted from the mean clock arrival at its registers
[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.6]

# Four records per cycle into the capture banks
[[goal]]
figure = "bench_records_per_kcycle"
min = 4000
