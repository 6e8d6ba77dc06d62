# Stage summary: area, threshold voltages, slack and the worst paths

source [file join [file dirname [info script]] util.tcl]

set stage $::env(STAGE_NAME)
set out_dir $::env(LEVEL_BUILD_DIR)
set block [ord::get_db_block]

# Area
set std_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isEndCap] && ![$master isFiller] && ![regexp {^(TAPCELL|DECAP)} [$master getName]] } {
    set std_area [expr { $std_area + $area }]
    incr cell_count
    if { [info exists ::env(SPARE_PREFIX)] && [string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
      incr spare_count
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      dict incr counts $vt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [to_um [$core dx]] * [to_um [$core dy]] }]

if { [info exists ::env(STAGE_PARASITICS)] } {
  if { $::env(STAGE_PARASITICS) ne "none" } {
    estimate_parasitics -$::env(STAGE_PARASITICS)
  }
} else {
  estimate_parasitics -placement
}

set summary [open $out_dir/${stage}_summary.txt w]
puts $summary "stage                 $stage"
puts $summary "core_um                [format {%.2f x %.2f} [to_um [$core dx]] [to_um [$core dy]]]"
puts $summary "cells                 $cell_count (LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL])"
puts $summary "spare_cells           $spare_count"
puts $summary "slvt_share_pct        [format %.1f [expr { 100.0 * [dict get $counts SL] / max(1, $cell_count) }]]"
puts $summary "std_cell_area_um2     [format %.1f $std_area]"
puts $summary "macro_area_um2        [format %.1f $macro_area]"
puts $summary "utilization_pct       [format %.1f [expr { 100.0 * ($std_area + $macro_area) / $core_area }]]"
foreach corner $::env(CORNERS) {
  puts $summary "setup_ws_${corner}_ps    [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_${corner}_ps   [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_ws_${corner}_ps     [format %.1f [worst_slack -min -corner $corner]]"
}

# Clock latency at the registers, per clock and corner, once the tree is built
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    continue
  }
  foreach corner $::env(CORNERS) {
    with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner]
    if { [regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> low high] } {
      puts $summary [format "latency_%s_%s_ps  %.1f to %.1f, spread %.1f" [get_name $clock] $corner \
        $low $high [expr { $high - $low }]]
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $out_dir/${stage}_setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  > $out_dir/${stage}_setup_paths.rpt
