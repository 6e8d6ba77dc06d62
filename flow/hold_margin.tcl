# Hold slack of the tile's registers alone and flat in the top, at the fast
# corner. The block run writes each register input's slack, the flat run
# reads it back and reports how much worse the same pins are in the top.

set mode $::env(SIGNOFF_MODE)
set slack_file $::env(HOLD_BLOCK_SLACKS)
set near_limit $::env(HOLD_NEAR_PS)

if { $::env(HOLD_ROLE) eq "block" } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_BLOCK_NETLIST)
  link_design $::env(CHECK_BLOCK)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_BLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_BLOCK_SPEF)

  set handle [open $slack_file w]
  set written 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" && abs($slack) < 1e6 } {
      puts $handle "[get_full_name $pin] $slack"
      incr written
    }
  }
  close $handle
  if { !$written } {
    error "no constrained register input in $::env(CHECK_BLOCK)"
  }
  puts "block $mode: $written register inputs"
  exit 0
}

source [file join [file dirname [info script]] flat_load.tcl]

set block_slacks [dict create]
set handle [open $slack_file r]
foreach line [split [read $handle] "\n"] {
  if { [llength $line] == 2 } {
    dict set block_slacks {*}$line
  }
}
close $handle
if { ![dict size $block_slacks] } {
  error "no block slacks in $slack_file"
}

# Differences of the pins that the block's repair leaves near the margin
set differences {}
set worst_difference -1e9
set worst_pin ""
set compared 0
set unchecked 0
foreach tile [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *] {
  set prefix [get_full_name $tile]
  dict for { name block_slack } $block_slacks {
    if { $block_slack > $near_limit } {
      continue
    }
    # The tile number inputs are tied in the top, so their registers are
    # constant there and have no hold check.
    set flat_slack [get_property [get_pins $prefix/$name] slack_min]
    if { $flat_slack eq "" || $flat_slack eq "INF" || abs($flat_slack) >= 1e6 } {
      incr unchecked
      continue
    }
    set difference [expr { $block_slack - $flat_slack }]
    lappend differences $difference
    incr compared
    if { $difference > $worst_difference } {
      set worst_difference $difference
      set worst_pin $prefix/$name
    }
  }
}
if { !$compared } {
  error "no tile register input within $near_limit ps of its hold limit"
}
set differences [lsort -real $differences]
set median [lindex $differences [expr { $compared / 2 }]]
set high [lindex $differences [expr { int(0.999 * ($compared - 1)) }]]
puts [format "%-7s %6d pins within %s ps alone: flat is worse by %.1f ps at the median, %.1f at 99.9%%, %.1f at most (%s);\
 %d without a hold check flat" $mode $compared $near_limit $median $high $worst_difference $worst_pin $unchecked]
