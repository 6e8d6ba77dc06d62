# Hold buffers of a level by cause, at the fast corner in functional mode

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
if { ![file exists $::env(HOLD_ODB)] } {
  utl::error FLW 970 "no database $::env(HOLD_ODB)"
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# A routed level is read with its extraction, any earlier one with the
# flow's own placement estimates.
if { [info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne "" } {
  if { ![file exists $::env(HOLD_SPEF)] } {
    utl::error FLW 970 "no SPEF $::env(HOLD_SPEF)"
  }
  read_spef $::env(HOLD_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set partitions [expr { [info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : {} }]

# Hold buffers
# The timing repair names each of its hold buffers hold<n>, a buffer or a
# delay cell (HB), and port_hold.tcl its own port_hold_<n>. Any other cell
# under such a name would mean the naming has changed, so it stops the
# count.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(hold[0-9]+|port_hold_[0-9]+)$} [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|HB)} $master] } {
    utl::error FLW 971 "[$inst getName] ($master) is named as a hold buffer but is none"
  }
  lappend hold_buffers $inst
}
if { ![llength $hold_buffers] } {
  utl::error FLW 972 "no hold buffers in $::env(HOLD_ODB)"
}

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

# Group of an instance: its name with every index made a wildcard
proc group_name { name } {
  regsub -all {\[[0-9]+\]} [plain_name $name] {[*]} name
  return $name
}

# Module of a register: its name up to the last hierarchy level
proc module_name { inst } {
  set parts [split [group_name [$inst getName]] .]
  if { [llength $parts] < 2 } {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

# Clock pin of a register or macro
proc clock_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      return $iterm
    }
  }
  return NULL
}

# Leaf and clock gate of a register
# The walk goes up the clock net through buffers and inverters to the
# first clock gate, or to a port for a register on the ungated tree.
set ::clock_roots [dict create]
proc clock_root { inst } {
  set iterm [clock_iterm $inst]
  if { $iterm eq "NULL" } {
    utl::error FLW 973 "[plain_name [$inst getName]] has no clock pin on a clock"
  }
  set net [$iterm getNet]
  set key [$net getName]
  if { [dict exists $::clock_roots $key] } {
    return [dict get $::clock_roots $key]
  }
  set leaf ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      if { [llength [$net getBTerms]] } {
        set gate ungated
        break
      }
      utl::error FLW 973 "clock net [plain_name [$net getName]] has no driver"
    }
    set driver_inst [$driver getInst]
    if { $leaf eq "" } {
      set leaf [plain_name [$driver_inst getName]]
    }
    set master [[$driver_inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [group_name [regsub {\.u_cell$} [$driver_inst getName] {}]]
      set gate_inst [plain_name [$driver_inst getName]]
      break
    }
    if { ![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master] } {
      utl::error FLW 973 "clock of [plain_name [$inst getName]] passes [plain_name [$driver_inst getName]] ($master)"
    }
    foreach input [$driver_inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set net [$input getNet]
      }
    }
  }
  if { ![info exists gate] } {
    utl::error FLW 973 "clock of [plain_name [$inst getName]] deeper than 64 cells"
  }
  if { $gate eq "ungated" } {
    set gate_inst ungated
    set gate "[module_name $inst] (ungated)"
  }
  set root [list $leaf $gate_inst $gate]
  dict set ::clock_roots $key $root
  return $root
}

# Rising clock at a register, midway between early and late arrival (ps)
set ::arrivals [dict create]
proc clock_arrival { inst } {
  set name [$inst getName]
  if { ![dict exists $::arrivals $name] } {
    set vertex [lindex [[sta::db_to_sta_pin [clock_iterm $inst]] vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    dict set ::arrivals $name [expr { 1e12 * ($early + $late) / 2.0 }]
  }
  return [dict get $::arrivals $name]
}

# Kind of a path's start or end pin
proc pin_kind { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" } {
    return port
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return [expr { [$master getName] in $::partitions ? "tile" : "sram" }]
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  if { [$master isSequential] } {
    return register
  }
  return other
}

# Cause of one hold buffer, from the worst hold path through it
proc hold_cause { inst } {
  set input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  set paths [find_timing_paths -path_delay min -through [sta::db_to_sta_pin $input]]
  if { ![llength $paths] } {
    utl::error FLW 974 "no hold path through [$inst getName]"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]

  # Endpoints other than a register's data or scan input
  switch -- $end_kind {
    port { return [list "output port" $end] }
    sram {
      if { $start_kind ne "register" } {
        return [list "SRAM input" $end]
      }
      set skew [expr { [clock_arrival [[sta::sta_to_db_pin $end] getInst]] \
        - [clock_arrival [[sta::sta_to_db_pin $start] getInst]] }]
      return [list "SRAM input" $end $skew]
    }
    tile { return [list "tile input" $end] }
    gate { return [list "clock gate enable" $end] }
    other { utl::error FLW 975 "hold path through [$inst getName] ends at [get_full_name $end], no register" }
  }
  set end_iterm [sta::sta_to_db_pin $end]
  set end_inst [$end_iterm getInst]
  set end_pin [[$end_iterm getMTerm] getName]
  if { $end_pin eq "SI" } {
    set kind "scan hop"
  } elseif { $end_pin eq "SE" } {
    set kind "scan enable"
  } elseif { $end_pin eq "D" } {
    set kind functional
  } elseif { $end_pin in {RESETN SETN} } {
    set kind "reset removal"
  } else {
    utl::error FLW 975 "hold path through [$inst getName] ends at pin $end_pin of [get_full_name $end]"
  }

  # Starts other than a register
  switch -- $start_kind {
    port { return [list "$kind from an input port" $end] }
    sram { return [list "$kind from an SRAM output" $end] }
    tile { return [list "$kind from a tile output" $end] }
    register {}
    default {
      utl::error FLW 975 "hold path through [$inst getName] starts at [get_full_name $start]"
    }
  }

  # Register to register: one leaf, one gate or two gates
  set start_inst [[sta::sta_to_db_pin $start] getInst]
  lassign [clock_root $start_inst] launch_leaf launch_gate_inst launch_gate
  lassign [clock_root $end_inst] capture_leaf capture_gate_inst capture_gate
  set skew [expr { [clock_arrival $end_inst] - [clock_arrival $start_inst] }]
  if { $launch_leaf eq $capture_leaf } {
    return [list "$kind within one leaf" $end $skew]
  }
  if { $launch_gate_inst eq $capture_gate_inst } {
    return [list "$kind within one gate, two leaves" $end $skew]
  }
  return [list "$kind between gates" $end $skew "$kind: $launch_gate -> $capture_gate"]
}

# Counts by cause, and between gates by launching and capturing group
set causes [dict create]
set skews [dict create]
set pairs [dict create]
set pair_skews [dict create]
foreach inst $hold_buffers {
  lassign [hold_cause $inst] cause end skew pair
  dict incr causes $cause
  dict lappend endpoints $cause [get_full_name $end]
  if { $skew ne "" } {
    dict lappend skews $cause $skew
  }
  if { $pair ne "" } {
    dict incr pairs $pair
    dict lappend pair_endpoints $pair [get_full_name $end]
    dict lappend pair_skews $pair $skew
  }
}

proc mean { table key } {
  if { ![dict exists $table $key] } {
    return "    -"
  }
  set values [dict get $table $key]
  return [format %7.1f [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "# generated by flow/hold_causes.tcl from $::env(HOLD_ODB)"
puts $report "# Fast corner, functional mode. Each buffer is counted by the worst hold path through it. Skew is"
puts $report "# the capture register's clock less the launch register's, midway between early and late (ps, mean)."
puts $report [format "%-88s %8s %9s %7s" cause buffers endpoints skew]
set total 0
foreach cause [lsort [dict keys $causes]] {
  set count [dict get $causes $cause]
  incr total $count
  puts $report [format "%-88s %8d %9d %7s" $cause $count \
    [llength [lsort -unique [dict get $endpoints $cause]]] [mean $skews $cause]]
}
puts $report [format "%-88s %8d" total $total]
if { [dict size $pairs] } {
  puts $report ""
  puts $report "# between gates, by launching and capturing gate (indices as \[*\])"
  foreach { pair count } [lsort -integer -decreasing -stride 2 -index 1 $pairs] {
    puts $report [format "%-88s %8d %9d %7s" $pair $count \
      [llength [lsort -unique [dict get $pair_endpoints $pair]]] [mean $pair_skews $pair]]
  }
}
close $report

if { $total != [llength $hold_buffers] } {
  utl::error FLW 976 "$total of [llength $hold_buffers] hold buffers classified"
}
utl::info FLW 977 "[llength $hold_buffers] hold buffers by cause in $::env(HOLD_REPORT)"
