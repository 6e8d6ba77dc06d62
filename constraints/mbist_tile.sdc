# mbist_tile timing constraints (ps, fF)

# Mode
set mode func
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "mbist_tile.sdc: unknown mode '$mode' (func, shift or capture)"
}

# clk_bist
# 833 ps (1.2 GHz) at speed from release 3.0; 909 ps up to release 2.1
set bist_speed_period 833
if {$mode eq "shift"} {
    set bist_period 10000
} else {
    set bist_period $bist_speed_period
}
create_clock -name clk_bist -period $bist_period [get_ports clk_bist]
set_clock_uncertainty -setup 30 [get_clocks clk_bist]
set_clock_uncertainty -hold 10 [get_clocks clk_bist]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros get 10% on their delays and on their setup times.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Design rules
set_max_transition 320 [current_design]

# Port drivers and loads
# Timing views are written with the drivers skipped (::sdc_skip_drivers or SDC_SKIP_DRIVERS set to 1),
# because the clock driver would otherwise be counted into every arc of the view.
set skip_drivers 0
if {[info exists ::sdc_skip_drivers]} {
    set skip_drivers $::sdc_skip_drivers
}
if {[info exists ::env(SDC_SKIP_DRIVERS)]} {
    set skip_drivers $::env(SDC_SKIP_DRIVERS)
}
if {!$skip_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_bist]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Test inputs
# test_mode is held by the tester for the whole of a test, so it is static in every mode.
set_case_analysis [expr {$mode ne "func"}] [get_ports test_mode]
# scan_en settles between shift and capture and is high only while shifting, so it is static in every mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Port budgets
# Source this file again once the clock tree is built, with ::clock_tree_built set to 1, so that the
# port delays count from the mean clock arrival at the registers and not from the ideal clock.
source /opt/signoff/sdc.tcl
set bist [at_mean_arrival clk_bist]

# Link to the top
# The top's side of each port group, the most measured flat at 833 ps, rounded up to 10 ps, plus
# 20 ps (signoff/mbist_tile.toml gives the derivation). tile_id is static at the top.
set link_budgets {
    rec_data*   output 590
    rec_valid   output 540
    cfg_rdata*  output 470
    cfg_rvalid  output 460
    tile_busy   output 380
    rst_bist_n  input  570
    cfg_addr*   input  540
    cfg_write   input  490
    cfg_valid   input  490
    cfg_wdata*  input  480
    rec_ready   input  360
    tile_id*    input  500
}
foreach {pattern direction budget} $link_budgets {
    if {$direction eq "input"} {
        set_input_delay {*}$bist -max $budget [get_ports $pattern]
        set_input_delay {*}$bist -min 0 [get_ports $pattern]
    } else {
        set_output_delay {*}$bist -max $budget [get_ports $pattern]
        set_output_delay {*}$bist -min 0 [get_ports $pattern]
    }
}
# The top's hold side of cfg_rdata and rec_data fell up to 2.2 ps under the tile's own reading, so
# their hold budget is that rounded down to 10 ps.
set_output_delay {*}$bist -min -10 [get_ports {cfg_rdata* rec_data*}]

# Scan
# While shifting, the tester and the top's scan wiring get half the 10 ns period on each side. At speed
# nothing outside uses these ports, and they keep the link's budget so that their paths stay timed.
if {$mode eq "shift"} {
    set scan_outside 5000
} else {
    set scan_outside 500
}
set_input_delay {*}$bist -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$bist -min 0 [get_ports scan_in*]
set_output_delay {*}$bist -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$bist -min 0 [get_ports scan_out*]
