# mbist_top timing constraints (ps, fF)

# Mode
set mode func
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
}
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "mbist_top.sdc: unknown mode '$mode' (func, shift or capture)"
}

# Clocks
# clk_bist is 833 ps (1.2 GHz) at speed from release 3.0; 909 ps up to release 2.1
set bist_speed_period 833
if {$mode eq "shift"} {
    set bist_period 10000
    set host_period 10000
} else {
    set bist_period $bist_speed_period
    set host_period 4000
}
create_clock -name clk_bist -period $bist_period [get_ports clk_bist]
create_clock -name clk_host -period $host_period [get_ports clk_host]
set_clock_uncertainty -setup 30 [get_clocks {clk_bist clk_host}]
set_clock_uncertainty -hold 10 [get_clocks {clk_bist clk_host}]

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
set skip_drivers 0
if {[info exists ::sdc_skip_drivers]} {
    set skip_drivers $::sdc_skip_drivers
}
if {[info exists ::env(SDC_SKIP_DRIVERS)]} {
    set skip_drivers $::env(SDC_SKIP_DRIVERS)
}
if {!$skip_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_bist clk_host}]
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
set host [at_mean_arrival clk_host]

# Host link
set host_inputs [get_ports {host_in_valid host_in_data* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data*}]
set_input_delay {*}$host -max 1800 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 1600 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# Scan
# Chains 0 to 18 shift on clk_bist and chain 19 on clk_host. While shifting, the tester gets 40% of the
# 10 ns period on each side. At speed nothing outside uses these ports, and 50 ps keeps their paths timed
# while leaving the rest of the cycle to the 550 um from the south-west corner to the far tile, whose own
# scan ports allow 500 ps outside.
if {$mode eq "shift"} {
    set scan_outside 4000
} else {
    set scan_outside 50
}
set bist_scan_in {}
set bist_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend bist_scan_in "scan_in\[$chain\]"
    lappend bist_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$bist -max $scan_outside [get_ports $bist_scan_in]
set_input_delay {*}$bist -min 0 [get_ports $bist_scan_in]
set_output_delay {*}$bist -max $scan_outside [get_ports $bist_scan_out]
set_output_delay {*}$bist -min 0 [get_ports $bist_scan_out]
set_input_delay {*}$host -max $scan_outside [get_ports {scan_in[19]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$host -max $scan_outside [get_ports {scan_out[19]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[19]}]

# Resets
if {$mode eq "func"} {
    # rst_bist_n and rst_host_n are asserted at any time and enter through the reset synchronizers, so a
    # wire and buffer delay of one clk_bist period bounds them and hold is not checked.
    set_max_delay $bist_speed_period -ignore_clock_latency -from [get_ports {rst_bist_n rst_host_n}]
    # An asynchronous reset input has no clock edge to hold against.
    set_false_path -hold -from [get_ports {rst_bist_n rst_host_n}]
} else {
    # In test_mode the synchronizers are bypassed, and the tester holds both resets inactive while it
    # shifts and during the at-speed capture, so they are static in these modes.
    set_case_analysis 1 [get_ports {rst_bist_n rst_host_n}]
}

# Clock crossings
# clk_bist and clk_host are asynchronous, and every crossing goes through a synchronizer, a held-data
# handshake or the Gray-coded FIFO pointers, so the data path is bounded by one clk_bist period.
set_max_delay $bist_speed_period -ignore_clock_latency -from [get_clocks clk_bist] -to [get_clocks clk_host]
# The same bound from clk_host into clk_bist, for the requests, the pointers and the held data.
set_max_delay $bist_speed_period -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_bist]
# The two clocks have no fixed phase, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk_bist] -to [get_clocks clk_host]
# Likewise from clk_host into clk_bist.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_bist]
