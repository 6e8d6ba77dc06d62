# Threshold voltage recovery after global routing, then hold repair

# Every SLVT cell whose worst setup slack keeps VT_RECOVER_MARGIN ps after
# the change goes back to RVT, or else to LVT; a change that leaves less
# is taken back. The footprints are equal, so no cell moves. Cells on a
# path to or from a port stay as they are where VT_KEEP_PORT_CONES is 1,
# because a port's budget is only an estimate of the level above (the tile's
# link registers and their cones). Inside the tile every other path starts
# and ends on the tile's own tree below its clock pin, so its slack alone
# equals its slack flat.
set margin $::env(VT_RECOVER_MARGIN)

proc worst_slack_of { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

estimate_parasitics -global_routing
set block [ord::get_db_block]

# Port cones
set kept [dict create]
if { $::env(VT_KEEP_PORT_CONES) } {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to $outputs -only_cells]] {
    set name [get_full_name $cell]
    if { $name ne "" } {
      dict set kept $name 1
    }
  }
}

# SLVT cells, most slack first
set candidates {}
set on_ports 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] } {
    continue
  }
  if { [dict exists $kept [$inst getName]] } {
    incr on_ports
    continue
  }
  lappend candidates [list [$inst getName] $base [worst_slack_of [get_cells [$inst getName]]]]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

set counts [dict create R 0 L 0 kept 0]
foreach entry $candidates {
  lassign $entry name base slack
  if { $slack < $margin } {
    dict incr counts kept
    continue
  }
  set cell [get_cells $name]
  set taken ""
  foreach vt { R L } {
    set master_name ${base}_ASAP7_75t_$vt
    if { [[ord::get_db] findMaster $master_name] eq "NULL" } {
      continue
    }
    replace_cell $cell $master_name
    if { [worst_slack_of $cell] >= $margin } {
      set taken $vt
      break
    }
  }
  if { $taken eq "" } {
    replace_cell $cell ${base}_ASAP7_75t_SL
    dict incr counts kept
  } else {
    dict incr counts $taken
  }
}
utl::info FLW 1040 [format "SLVT recovery: %d candidates, %d to RVT, %d to LVT, %d kept, %d left alone on port cones" \
  [llength $candidates] [dict get $counts R] [dict get $counts L] [dict get $counts kept] $on_ports]

# Hold repair after the changes, and setup read again
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner { slow fast } {
  utl::info FLW 1041 [format "after SLVT recovery and hold repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
