# After the clock tree: SRAM clock pins, clock routing rule, port budgets,
# timing repair

source [file join [file dirname [info script]] util.tcl]

# SRAM clock pins
# Each SRAM clock pin joins the nearest leaf net of its own clock's tree
# that no clock gate lies ahead of, so the SRAM is clocked with the
# registers around it.
proc ungated_leaf_nets { root_name } {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|INV|CKINV|CKBUF)} [$master getName]] } {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        set has_registers 1
      }
    }
    if { $has_registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_driver_center { net } {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return {}
  }
  set box [$driver getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set strong_clock_buffer BUFx12_ASAP7_75t_L
set leaf_cache [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if { ![dict exists $leaf_cache $root_name] } {
    dict set leaf_cache $root_name [ungated_leaf_nets $root_name]
  }
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best NULL
  set best_distance 1e18
  foreach net [dict get $leaf_cache $root_name] {
    set center [net_driver_center $net]
    if { $center eq "" } {
      continue
    }
    set distance [expr { abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 941 "no leaf net of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best

  # An SRAM clock pin loads its leaf like some 40 flip-flops, which slowed
  # the edges of its neighbours past the limit at the typical corner. Where
  # the leaf is short the leaf's driver takes the strongest size of the
  # tree. At the top the leaf reaches into a merge column, so the SRAM gets
  # a buffer of its own beside its pin (CLOCK_SRAM_BUFFER).
  set driver [net_driver $best]
  if { [info exists ::env(CLOCK_SRAM_BUFFER)] } {
    insert_buffer -buffer_cell $::env(CLOCK_SRAM_BUFFER) -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -location [list [to_um $x] [to_um $y]] -buffer_name sram_clock_buffer -net_name sram_clock
  } elseif { [[$driver getMaster] getName] ne $strong_clock_buffer } {
    $driver swapMaster [[ord::get_db] findMaster $strong_clock_buffer]
  }
  utl::info FLW 942 [format "%s clock on %s, driver %s %.1f um away" [[$iterm getInst] getName] \
    [$best getName] [$driver getName] [to_um $best_distance]]
}

# Level's own padding of the tree
if { [info exists ::env(CLOCK_PADDING_TCL)] } {
  source $::env(CLOCK_PADDING_TCL)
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

# Timing repair
# Hold buffers for the scan paths alone come to about half the flip-flops,
# more than the repair allows itself by default.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

set ::env(STAGE_NAME) 4_cts
source [file join [file dirname [info script]] report_stage.tcl]
