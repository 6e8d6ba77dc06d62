# ECO 1 on the routed top: TOP_STATUS [2] and [3] summarise the capture
# banks' full and wrapped flags. The new term is ORed into the D inputs of
# read_data[3:2] of the top registers, gated by the register address and
# by the synchronous reset as the rest of their read mux is.

source [file join [file dirname [info script]] .. flow util.tcl]

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

proc must_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "no instance $name in the start database"
  }
  return $inst
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Nets that carry a signal or its complement
# Starting at an output pin, buffers keep the polarity and inverters turn
# it. Returns {net polarity driver_x driver_y}, polarity 1 where the net
# carries the complement of the pin's signal.
proc signal_nets { inst_name pin_name } {
  set inst [must_find_inst $inst_name]
  set nets {}
  set pending [list [list [[$inst findITerm $pin_name] getNet] 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net complement
    set pending [lrange $pending 1 end]
    lassign [inst_center [[$net getFirstOutput] getInst]] x y
    lappend nets [list $net $complement $x $y]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        set turn 0
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        set turn 1
      } else {
        continue
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
      if { $next ne "NULL" } {
        lappend pending [list $next [expr { $complement ^ $turn }]]
      }
    }
  }
  return $nets
}

# The net of a pin's signal, or of its complement, whose driver lies
# nearest a point
proc nearest_net { inst_name pin_name complement x y } {
  set best ""
  set best_distance 0
  foreach candidate [signal_nets $inst_name $pin_name] {
    lassign $candidate net polarity driver_x driver_y
    if { $polarity != $complement } {
      continue
    }
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 971 "no net carries $inst_name/$pin_name with polarity $complement"
  }
  return $best
}

# Registers of the change
set status_bits {2 3}
foreach bit $status_bits {
  set register($bit) [must_find_inst "u_registers.read_data\[$bit\]\$_SDFF_PP0_"]
  set old_input($bit) [[$register($bit) findITerm D] getNet]
  if { [llength [$old_input($bit) getITerms]] != 2 } {
    utl::error FLW 972 "read_data\[$bit\] shares its D net [$old_input($bit) getName]"
  }
}
lassign [inst_center $register(2)] x2 y2
lassign [inst_center $register(3)] x3 y3
set center_x [expr { ($x2 + $x3) / 2 }]
set center_y [expr { ($y2 + $y3) / 2 }]

# Source nets
# Each is taken nearest the two registers: the complements of the register
# address (command header bits 7 to 0) and of each bank's full and wrapped
# flags, which the registers' QN pins give, and the active-high clk_bist
# reset that the registers' own reset logic uses. That reset is the
# complement of the reset synchronizer's output select, so in test mode it
# follows the reset pin as the old term does.
for { set index 0 } { $index < 8 } { incr index } {
  set address_low_net($index) [nearest_net "u_command_crossing.command_header\[$index\]\$_DFFE_PP_" QN 0 \
    $center_x $center_y]
}
for { set bank 0 } { $bank < 4 } { incr bank } {
  set not_full($bank) [nearest_net "u_capture_$bank.full\$_SDFFE_PP0P_" QN 0 $center_x $center_y]
  set not_wrapped($bank) [nearest_net "u_capture_$bank.wrapped\$_SDFFE_PP0P_" QN 0 $center_x $center_y]
}
set reset_net [nearest_net u_bist_reset_sync.u_select Y 1 $center_x $center_y]
for { set index 0 } { $index < 8 } { incr index } {
  utl::info FLW 977 "command_header\[$index\] complement: [$address_low_net($index) getName]"
}
for { set bank 0 } { $bank < 4 } { incr bank } {
  utl::info FLW 977 "bank $bank full complement: [$not_full($bank) getName],\
    wrapped complement: [$not_wrapped($bank) getName]"
}
utl::info FLW 977 "clk_bist reset: [$reset_net getName]"

# New cells and nets
set prefix eco1_top_status
set new_cells {}
set patch_nets {}

proc add_cell { name master_name connections } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 973 "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
    lappend ::patch_nets $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Address 0: every bit's complement high
set address_low [add_net ${prefix}_address_low_zero]
set address_high [add_net ${prefix}_address_high_zero]
add_cell ${prefix}_address_low AND4x1_ASAP7_75t_L [list A $address_low_net(0) B $address_low_net(1) \
  C $address_low_net(2) D $address_low_net(3) Y $address_low]
add_cell ${prefix}_address_high AND4x1_ASAP7_75t_L [list A $address_low_net(4) B $address_low_net(5) \
  C $address_low_net(6) D $address_low_net(7) Y $address_high]

# No bank full, no bank wrapped
set none_full [add_net ${prefix}_none_full]
set none_wrapped [add_net ${prefix}_none_wrapped]
add_cell ${prefix}_full_flags AND4x1_ASAP7_75t_L [list A $not_full(0) B $not_full(1) C $not_full(2) \
  D $not_full(3) Y $none_full]
add_cell ${prefix}_wrapped_flags AND4x1_ASAP7_75t_L [list A $not_wrapped(0) B $not_wrapped(1) \
  C $not_wrapped(2) D $not_wrapped(3) Y $none_wrapped]

# Flag out of reset
set any_full [add_net ${prefix}_any_full]
set any_wrapped [add_net ${prefix}_any_wrapped]
add_cell ${prefix}_full_gate NOR2x1_ASAP7_75t_L [list A $none_full B $reset_net Y $any_full]
add_cell ${prefix}_wrapped_gate NOR2x1_ASAP7_75t_L [list A $none_wrapped B $reset_net Y $any_wrapped]

# ORed into the registers' D inputs
# The old read mux gives 0 at address 0 for both bits, and 0 in reset.
set flag(2) $any_full
set flag(3) $any_wrapped
foreach bit $status_bits {
  set new_input($bit) [add_net ${prefix}_read_data_$bit]
  set d_pin [$register($bit) findITerm D]
  $d_pin disconnect
  $d_pin connect $new_input($bit)
  add_cell ${prefix}_bit_$bit AO31x2_ASAP7_75t_L [list A1 $address_low A2 $address_high A3 $flag($bit) \
    B $old_input($bit) Y $new_input($bit)]
}
set patch_nets [lsort -unique $patch_nets]

# Placement
# Each new cell takes the run of fill cells nearest the mean of its pins,
# on the row's own orientation. Fill only gives way, so no start cell moves.
proc pins_center { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[$other getInst] isPlaced] } {
        lassign [inst_center [$other getInst]] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Fill cells by row, as {x_low x_high name}
set row_fill [dict create]
foreach inst [$block getInsts] {
  if { [is_fill $inst] && [$inst isPlaced] } {
    set box [$inst getBBox]
    dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

set removed_fill {}
set search [to_dbu 12.0]
foreach inst $new_cells {
  lassign [pins_center $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if { abs($row_y + $height / 2 - $target_y) > $search || ![dict exists $row_fill $row_y] } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin_x [lindex [$row getOrigin] 0]
    set fills {}
    foreach fill [dict get $row_fill $row_y] {
      if { [lindex $fill 1] > $target_x - $search && [lindex $fill 0] < $target_x + $search } {
        lappend fills $fill
      }
    }
    # Runs of abutting fill
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill low high
      if { [llength $runs] && [lindex $runs end 1] == $low } {
        lset runs end 1 $high
      } else {
        lappend runs [list $low $high]
      }
    }
    foreach run $runs {
      lassign $run low high
      set x [expr { max($low, min($target_x - $width / 2, $high - $width)) }]
      set x [expr { $origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width }]
      if { $x + $width > $high } {
        continue
      }
      set cost [expr { abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $x $row_y [$row getOrient]]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 974 "no room for [$inst getName] within 12 um of its pins"
  }
  lassign $best cost x y orient
  set kept {}
  foreach fill [dict get $row_fill $y] {
    lassign $fill low high name
    if { $high > $x && $low < $x + $width } {
      lappend removed_fill $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $fill
    }
  }
  dict set row_fill $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 975 [format "%s %s at (%.3f, %.3f) %s, %.2f um from the mean of its pins" \
    [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y] $orient [to_um $cost]]
}

# Refill
# The fill masters that the flow used, in each threshold voltage, because
# the fill next to a cell must match its implant. Only the gaps beside the
# new cells are empty.
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO1_FILLER_ $fill_masters
check_placement -verbose

# Supply pins of the new cells and fill
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set supplied 0
foreach inst [$block getInsts] {
  if { ![regexp {^(eco1_|ECO1_FILLER_)} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supply_nets $type] } {
      $iterm connect [dict get $supply_nets $type]
      incr supplied
    }
  }
}
utl::info FLW 978 "$supplied supply pins of new cells and fill connected"

# Patch nets lose their wiring; the route step draws it anew.
foreach net $patch_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Results
set handle [open $out/patch_nets.txt w]
foreach net $patch_nets {
  puts $handle [$net getName]
}
close $handle
set handle [open $out/patch_cells.txt w]
foreach inst $new_cells {
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]]]
}
close $handle
set handle [open $out/removed_fill.txt w]
puts $handle [join $removed_fill \n]
close $handle
utl::info FLW 976 "[llength $new_cells] cells added, [llength $patch_nets] nets to route,\
  [llength $removed_fill] fill cells removed"
write_db $out/edit.odb
write_def $out/edit.def
