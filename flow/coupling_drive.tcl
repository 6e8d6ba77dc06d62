# Drive of long runs against coupling
#
# Timing repair leaves the repeaters and gates of a long run at the
# smallest drive that meets setup with the couplings counted once. There
# an INVx1 or INVx2 drives 10 to 20 fF over 80 um, and twice the coupling
# adds a third to each load and up to half to each stage's delay. On the
# worst setup path into each endpoint whose pins lie at least
# COUPLING_DRIVE_PATH_LENGTH um apart along it, every cell that drives a
# net of at least COUPLING_DRIVE_NET_LENGTH um (half perimeter) is given
# at least COUPLING_DRIVE_REPEATER (inverters, buffers) or
# COUPLING_DRIVE_GATE (other gates) of drive, in its own threshold voltage.
# Flip-flops keep their size: the tree is built by then, and larger clock
# pins put 150 ps on the insertion delay in the fourth trial of 3.1. The rule runs before global
# routing on placement estimates, and again after the repair at global
# route on its estimates (COUPLING_DRIVE_PARASITICS = global_routing),
# since that repair adds repeaters of its own.

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] coupling_util.tcl]

set path_length $::env(COUPLING_DRIVE_PATH_LENGTH)
set net_length [to_dbu [coupling_env COUPLING_DRIVE_NET_LENGTH 40]]
set repeater_drive [coupling_env COUPLING_DRIVE_REPEATER 4]
set gate_drive [coupling_env COUPLING_DRIVE_GATE 2]
# The hook is sourced inside a procedure, so what the procedures below
# share is global.
set ::coupling_dont_use [coupling_env DONT_USE_CELLS {}]
set parasitics [coupling_env COUPLING_DRIVE_PARASITICS placement]

proc coupling_net_length { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# The smallest master of the same function and threshold voltage with at
# least the given drive, or NULL where the cell has that much already
proc coupling_stronger { master minimum } {
  if { ![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive flavor vt] } {
    return NULL
  }
  if { $drive >= $minimum } {
    return NULL
  }
  for { set candidate $minimum } { $candidate <= 16 } { incr candidate } {
    foreach suffix [list $flavor "" f] {
      set name ${base}x${candidate}${suffix}_$vt
      set found [[ord::get_db] findMaster $name]
      if { $found eq "NULL" || [$found getSite] ne [$master getSite] || [coupling_match $name $::coupling_dont_use] } {
        continue
      }
      if { [llength [get_lib_cells -quiet */$name]] } {
        return $found
      }
    }
  }
  return NULL
}

estimate_parasitics -$parasitics
proc coupling_drive_worst {} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}
set before [coupling_drive_worst]

set long_paths 0
set cells [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if { [lindex [coupling_path_nets $path] 0] < $path_length } {
    continue
  }
  incr long_paths
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if { [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $net eq "NULL"
         || [coupling_net_length $net] < $net_length } {
      continue
    }
    dict set cells [$inst getName] $inst
  }
}

set repeaters 0
set gates 0
dict for {name inst} $cells {
  set master [$inst getMaster]
  set is_repeater [coupling_is_repeater $inst]
  set stronger [coupling_stronger $master [expr { $is_repeater ? $repeater_drive : $gate_drive }]]
  if { $stronger eq "NULL" } {
    continue
  }
  $inst swapMaster $stronger
  if { $is_repeater } {
    incr repeaters
  } else {
    incr gates
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -$parasitics
utl::info FLW 1035 [format "drive of long runs: %d setup paths of %s um or more, %d repeaters and %d gates made\
 stronger, worst setup %.1f ps before, %.1f after" $long_paths $path_length $repeaters $gates $before \
  [coupling_drive_worst]]
