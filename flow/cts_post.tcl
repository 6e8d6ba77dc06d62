# After the clock tree: SRAM clock pins, clock routing rule, port budgets,
# timing repair

source [file join [file dirname [info script]] util.tcl]

# SRAM clock pins
# An SRAM input must hold for 50 ps after the SRAM's clock, and a pin hung
# on a leaf beside the registers that drive it came 30 to 70 ps after
# them, which cost one to five hold buffers an input. Each SRAM clock pin
# therefore gets a buffer of its own beside it, fed from the ungated tree
# a level or more above the leaves, as deep as still clocks the SRAM
# SRAM_CLOCK_LEAD ps ahead of the earliest register that drives its
# inputs (slow corner).
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_clock_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Nets of the ungated tree from the nearest leaf up to the root
proc tap_nets { root_name x y } {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 1e18
  set pending [list [$block findNet $root_name]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_clock_buffer $inst] } {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        set has_registers 1
      }
    }
    set driver [net_driver $net]
    if { $has_registers && $driver ne "NULL" } {
      set box [$driver getBBox]
      set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 941 "no leaf net of $root_name"
  }
  set nets [list $best]
  set net $best
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer $driver] } {
      break
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
    lappend nets $net
  }
  return $nets
}

# Earliest clock arrival of the registers that drive an SRAM's inputs,
# through at most a few inverters and buffers
proc launch_arrival { sram clock_name } {
  set earliest 1e18
  foreach iterm [$sram getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        break
      }
      set clock_pin [$driver findITerm CLK]
      if { $clock_pin ne "NULL" && [[$driver getMaster] isSequential] } {
        set earliest [expr { min($earliest, [midway_arrival [sta::db_to_sta_pin $clock_pin] slow $clock_name]) }]
        break
      }
      set inputs [input_iterms $driver]
      if { [llength $inputs] != 1 } {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $earliest
}

estimate_parasitics -placement
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set sram [$iterm getInst]
  set pin [sta::db_to_sta_pin $iterm]
  set clock_name $root_name
  if { ![llength [get_clocks -quiet $clock_name]] } {
    utl::error FLW 943 "[$sram getName] is clocked by $root_name, which is no clock"
  }
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set buffer [odb::dbInst_create [ord::get_db_block] $sram_buffer "sram_clock_buffer_[$sram getName]"]
  $buffer setLocation [expr { $x - [$sram_buffer getWidth] }] [expr { $y - [$sram_buffer getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create [ord::get_db_block] "sram_clock_[$sram getName]"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set buffer_input [$buffer findITerm A]

  set nets [tap_nets $root_name $x $y]
  set target [expr { [launch_arrival $sram $clock_name] - $::env(SRAM_CLOCK_LEAD) }]
  foreach net $nets {
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [midway_arrival $pin slow $clock_name]
    if { $arrival <= $target } {
      break
    }
    $buffer_input disconnect
  }
  if { [$buffer_input getNet] eq "NULL" } {
    $buffer_input connect [lindex $nets end]
    estimate_parasitics -placement
    set arrival [midway_arrival $pin slow $clock_name]
  }
  utl::info FLW 942 [format "%s clock from %s, %d levels above its leaf, at %.1f ps (aimed at %.1f or earlier)" \
    [$sram getName] [[$buffer_input getNet] getName] [lsearch -exact $nets [$buffer_input getNet]] $arrival $target]
}
global_connect

# Level's own padding of the tree
if { [info exists ::env(CLOCK_PADDING_TCL)] } {
  source $::env(CLOCK_PADDING_TCL)
}
if { [info exists ::env(CLOCK_MERGE_TCL)] } {
  source $::env(CLOCK_MERGE_TCL)
}

# Clock routing rule
# Double spacing on the layers where the tree routes. Double width is no
# legal width there (M5 allows 0.024 and then 0.12 um, M6 0.032 and then
# 0.16 um), and the router would write such wires at the least width, as
# tapers without the rule's spacing.
create_ndr -name clock_spacing -spacing [list $::env(CLOCK_NDR_LAYERS) *2]
assign_ndr -ndr clock_spacing -all_clocks

# Port budgets
# The constraints count port delays from the mean clock arrival at the
# registers once the tree is built, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if { [info exists ::env(SPARE_CLUSTER_PITCH)] && $::env(SPARE_CLUSTER_PITCH) ne "" } {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

if { [info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne "" } {
  source [file join [file dirname [info script]] port_buffers.tcl]
}

# Scan chains by clock leaf, where the level asks for it
if { [info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) } {
  source [file join [file dirname [info script]] scan_leaf_order.tcl]
}

# Timing repair
# Hold buffers for the scan paths alone come to about half the flip-flops,
# more than the repair allows itself by default. Where the level sets hold
# margins by class, the scan hops within one leaf are repaired at the base
# after the rest (hold_classes.tcl).
source [file join [file dirname [info script]] hold_classes.tcl]
hold_class_exclude
repair_timing_helper -max_buffer_percent 40
hold_class_base_repair
detailed_placement
check_placement -verbose

set ::env(STAGE_NAME) 4_cts
source [file join [file dirname [info script]] report_stage.tcl]
