# Evening out and padding of the clk_bist tree: early leaves, tiles into
# the top's window, then the insertion delay to the farthest tile flip-flop

# The tree builder balances the clock gates' branches against the free ones
# only coarsely. Evening out the built tree by skew alone takes a further
# 10 to 20 ps off the spread of the top's own registers.
repair_clock_tree -no_timing -rounds 4

# All figures are at the slow corner, at the midway between early and late
# arrival. Each buffer is inserted, timed and kept while the target is still
# more than half a buffer away.
set padding_cell BUFx4_ASAP7_75t_L
set padding_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set root_padding_cell BUFx2_ASAP7_75t_L
set root_padding_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set corner slow
set clock_name clk_bist

# SRAMs are clocked ahead of the registers on purpose (cts_post.tcl), and
# the timer counts them as registers but not as macros.
proc is_block_or_memory { pin } {
  set cell [get_property $pin instance]
  return [expr { [get_property $cell is_macro] || [get_property $cell is_memory] }]
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Tile latency from the tile's own views: least, mean and largest
set handle [open $::env(TILE_VIEWS_DIR)/mbist_tile_${corner}_latency.txt r]
foreach line [split [read $handle] "\n"] {
  if { [regexp "^$corner\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $line -> tile_low tile_mean tile_high] } {
    break
  }
}
close $handle
if { ![info exists tile_high] } {
  utl::error FLW 952 "no $corner latency in the tile's views"
}

estimate_parasitics -placement

# Early leaves
# A leaf of the top's tree whose registers all come more than
# CLOCK_LEAF_WINDOW ahead of the latest gets a buffer ahead of its driver,
# in up to CLOCK_LEAF_ROUNDS rounds. That narrows the top's own window,
# which sets the skew over both levels. A round that widens the window
# ends the padding, because later rounds then chase a moving latest.
proc leaf_arrivals { clock_name corner } {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if { [is_block_or_memory $pin] } {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { ![get_property [get_property $driver instance] is_buffer] } {
      continue
    }
    dict lappend leaves [get_full_name $driver] [midway_arrival $pin $corner $clock_name]
  }
  return $leaves
}

set last_window 1e9
for { set round 0 } { $round < $::env(CLOCK_LEAF_ROUNDS) } { incr round } {
  set leaves [leaf_arrivals $clock_name $corner]
  set all [concat {*}[dict values $leaves]]
  set latest [tcl::mathfunc::max {*}$all]
  set window [expr { $latest - [tcl::mathfunc::min {*}$all] }]
  if { $window >= $last_window } {
    break
  }
  set last_window $window
  set padded 0
  dict for { driver_name arrivals } $leaves {
    if { [tcl::mathfunc::max {*}$arrivals] >= $latest - $::env(CLOCK_LEAF_WINDOW) } {
      continue
    }
    set driver [get_property [get_pins $driver_name] instance]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    lassign [pin_location $input] x y
    insert_buffer -buffer_cell $padding_cell -load_pins [list $input] -location [list $x $y] \
      -buffer_name clock_leaf_padding_${round}_$padded -net_name clock_leaf_padding_${round}_$padded
    incr padded
  }
  if { !$padded } {
    break
  }
  estimate_parasitics -placement
  utl::info FLW 958 [format "early leaves, round %d: window %.1f ps, %d buffers" $round $window $padded]
}

# Window of the top's own registers
set arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  if { ![is_block_or_memory $pin] } {
    lappend arrivals [midway_arrival $pin $corner $clock_name]
  }
}
set top_low [tcl::mathfunc::min {*}$arrivals]
set top_high [tcl::mathfunc::max {*}$arrivals]
set target [expr { $::env(CLOCK_INSERTION_TARGET) + $::env(CLOCK_ESTIMATE_MARGIN) }]

# A whole buffer is a step of 8 to 10 ps, so the last one of each padding
# is sized to come nearest the aim.
proc size_nearest { inst masters aim measure } {
  set best_master [[$inst getMaster] getName]
  set best_error [expr { abs($aim - [{*}$measure]) }]
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr { abs($aim - [{*}$measure]) }]
    if { $error < $best_error } {
      set best_master $master
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  return $best_master
}

# Tile clock pins
# The tiles' own window is much narrower than the top's, so each tile
# can sit anywhere inside the top's window without widening the skew over
# both levels. Its farthest flip-flop is aimed at the insertion target,
# and only where that would leave the top's window is the tile held at
# its edge. The padding buffers stand just south of each clock pin.
set tile_pin_low [expr { $top_low - $tile_low }]
set tile_pin_high [expr { $top_high - $tile_high }]
set tile_pin_target [expr { max($tile_pin_low, min($tile_pin_high, $target - $tile_high)) }]
utl::info FLW 953 [format "top registers %.1f to %.1f ps, tile latency %.1f to %.1f ps, tile pins aimed at %.1f ps\
  (%.1f to %.1f keeps the tiles inside the top's window)" \
  $top_low $top_high $tile_low $tile_high $tile_pin_target $tile_pin_low $tile_pin_high]

set tile_pins {}
foreach inst [block_macros] {
  if { [[$inst getMaster] getName] ni $::env(PARTITION_MASTERS) } {
    continue
  }
  set pin [get_pins [$inst getName]/$clock_name]
  lappend tile_pins $pin
  lassign [pin_location $pin] x y
  set count 0
  set arrival [midway_arrival $pin $corner $clock_name]
  set step 0.0
  while { $tile_pin_target - $arrival > $step / 2.0 } {
    set before $arrival
    insert_buffer -buffer_cell $padding_cell -load_pins [list $pin] -location [list $x [expr { $y - 2.0 }]] \
      -buffer_name clock_padding_[$inst getName]_$count -net_name clock_padding_[$inst getName]_$count
    estimate_parasitics -placement
    set arrival [midway_arrival $pin $corner $clock_name]
    set step [expr { $arrival - $before }]
    incr count
    if { $count > 40 || $step <= 0 } {
      utl::error FLW 954 "padding of [$inst getName] does not converge"
    }
  }

  set best_master none
  if { $count } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set last [sta::sta_to_db_inst [get_property $driver instance]]
    set best_master [size_nearest $last $padding_sizes $tile_pin_target \
      [list midway_arrival $pin $corner $clock_name]]
    set arrival [midway_arrival $pin $corner $clock_name]
  }
  utl::info FLW 955 [format "%s: %d buffers, the last %s, clock pin at %.1f ps" [$inst getName] $count \
    $best_master $arrival]
}

# Insertion delay
# The farthest tile flip-flop must see CLOCK_INSERTION_TARGET once routed,
# so smaller buffers, for finer steps, go in ahead of the whole tree.
proc farthest_tile_arrival { tile_pins corner clock_name tile_high } {
  set latest 0.0
  foreach pin $tile_pins {
    set latest [expr { max($latest, [midway_arrival $pin $corner $clock_name] + $tile_high) }]
  }
  return $latest
}

# Each goes right before the tree's first buffer, so that the port still
# drives the long wire to it and a step stays near one buffer's delay. A
# buffer that leaves the farthest tile flip-flop further from the aim than
# it was is taken out again.
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_name] getNet]
set count 0
set farthest [farthest_tile_arrival $tile_pins $corner $clock_name $tile_high]
while { $farthest < $target } {
  set before $farthest
  set root_pins [lmap iterm [$port_net getITerms] { sta::db_to_sta_pin $iterm }]
  lassign [pin_location [lindex $root_pins 0]] x y
  insert_buffer -buffer_cell $root_padding_cell -load_pins $root_pins -location [list $x $y] \
    -buffer_name clock_padding_root_$count -net_name clock_padding_root_$count
  estimate_parasitics -placement
  set farthest [farthest_tile_arrival $tile_pins $corner $clock_name $tile_high]
  if { $farthest - $target > $target - $before } {
    set added [[[lindex [$port_net getITerms] 0] getInst] getName]
    if { ![string match clock_padding_root* $added] } {
      utl::error FLW 959 "the clock port drives $added, not the padding just added"
    }
    remove_buffers $added
    estimate_parasitics -placement
    set farthest [farthest_tile_arrival $tile_pins $corner $clock_name $tile_high]
    break
  }
  incr count
  if { $count > 60 || $farthest <= $before } {
    utl::error FLW 956 "padding at the clock port does not converge"
  }
}
set best_master none
if { $count } {
  set last [[lindex [$port_net getITerms] 0] getInst]
  set best_master [size_nearest $last $root_padding_sizes $target \
    [list farthest_tile_arrival $tile_pins $corner $clock_name $tile_high]]
  set farthest [farthest_tile_arrival $tile_pins $corner $clock_name $tile_high]
}
utl::info FLW 957 [format "clock port: %d buffers, the last %s, farthest tile flip-flop at %.1f ps (aimed at %.1f)" \
  $count $best_master $farthest $target]

# Final trim
# A root buffer moves every register by 12 to 16 ps. The tiles' last
# padding buffers are sized once more, each tile aimed at the target again
# but still no later than the top's latest register.
set arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  if { ![is_block_or_memory $pin] } {
    lappend arrivals [midway_arrival $pin $corner $clock_name]
  }
}
set tile_pin_target [expr { min([tcl::mathfunc::max {*}$arrivals], $target) - $tile_high }]
foreach pin $tile_pins {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set last [sta::sta_to_db_inst [get_property $driver instance]]
  if { ![string match clock_padding_* [$last getName]] } {
    continue
  }
  set master [size_nearest $last $padding_sizes $tile_pin_target [list midway_arrival $pin $corner $clock_name]]
  utl::info FLW 960 [format "%s: last padding %s, clock pin at %.1f ps (aimed at %.1f)" [get_full_name $pin] $master \
    [midway_arrival $pin $corner $clock_name] $tile_pin_target]
}
utl::info FLW 957 [format "farthest tile flip-flop at %.1f ps (aimed at %.1f)" \
  [farthest_tile_arrival $tile_pins $corner $clock_name $tile_high] $target]
