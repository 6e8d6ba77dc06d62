# Repeaters on the high-fanout nets of the worst paths into some registers

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] coupling_util.tcl]

set endpoint_patterns $::env(SELECT_REPEATER_ENDPOINTS)
set min_fanout [coupling_env SELECT_REPEATER_FANOUT 24]
set group_count [coupling_env SELECT_REPEATER_GROUPS 4]
set window [coupling_env SELECT_REPEATER_WINDOW 60]
set repeater [coupling_env SELECT_REPEATER_CELL BUFx4_ASAP7_75t_R]
set block [ord::get_db_block]

# Data pins of the endpoints
set endpoints {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || ![coupling_match [$inst getName] $endpoint_patterns] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend endpoints [sta::db_to_sta_pin $iterm]
    }
  }
}
if { ![llength $endpoints] } {
  utl::error FLW 988 "no register matches SELECT_REPEATER_ENDPOINTS"
}

estimate_parasitics -placement
proc select_worst { endpoints } {
  set path [lindex [find_timing_paths -to $endpoints -path_delay max -group_path_count 1] 0]
  return [get_property $path slack]
}
set before [select_worst $endpoints]

# Nets of the paths within SELECT_REPEATER_WINDOW ps of the worst
# A select that fans out to a whole crossbar carries every load's wire and
# coupling on the critical path, so the loads on these paths stay on the
# driver and the rest go behind repeaters by place.
set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
  -slack_max [expr { $before + $window }]]
set critical_loads [dict create]
foreach path $paths {
  set previous_net NULL
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [catch { sta::sta_to_db_pin $pin } db_pin] || $db_pin eq "NULL" || [$db_pin getNet] eq "NULL" } {
      continue
    }
    set net [$db_pin getNet]
    if { [$db_pin isInputSignal] && $net eq $previous_net } {
      dict lappend critical_loads [$net getName] $db_pin
    }
    set previous_net $net
  }
}

set split 0
set added {}
dict for {net_name loads} $critical_loads {
  set net [$block findNet $net_name]
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0 } {
      lappend others $iterm
    }
  }
  if { ![llength $others] || [llength $others] + [llength [lsort -unique $loads]] < $min_fanout } {
    continue
  }
  set groups_here [expr { max(1, min($group_count, [llength $others] / 8)) }]

  # Groups by place: the largest group is halved across its longer side
  set groups [list $others]
  while { [llength $groups] < $groups_here } {
    set largest 0
    for { set index 1 } { $index < [llength $groups] } { incr index } {
      if { [llength [lindex $groups $index]] > [llength [lindex $groups $largest]] } {
        set largest $index
      }
    }
    set points {}
    foreach iterm [lindex $groups $largest] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set sorted [lsort -real -index $axis $points]
    set half [expr { [llength $sorted] / 2 }]
    set groups [lreplace $groups $largest $largest \
      [lmap point [lrange $sorted 0 [expr { $half - 1 }]] { lindex $point 2 }] \
      [lmap point [lrange $sorted $half end] { lindex $point 2 }]]
  }

  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set location [list [to_um [expr { $x / [llength $group] }]] [to_um [expr { $y / [llength $group] }]]]
    lappend added [insert_buffer -buffer_cell $repeater -load_pins [lmap iterm $group { sta::db_to_sta_pin $iterm }] \
      -location $location -buffer_name select_repeater -net_name select_repeater]
  }
  incr split
  utl::info FLW 989 "$net_name: [llength [lsort -unique $loads]] loads on the worst paths kept,\
 [llength $others] behind [llength $groups] repeaters"
}
estimate_parasitics -placement
set after [select_worst $endpoints]
utl::info FLW 990 [format "select repeaters: %d nets split with %d %s, worst setup into the endpoints %.1f ps before, %.1f after" \
  $split [llength $added] $repeater $before $after]

# Where the selects were not what limited these paths, loads that missed
# the list of worst paths now wait for a repeater, so the repeaters go.
if { [llength $added] && $after < $before } {
  remove_buffers {*}[lmap inst $added { get_full_name $inst }]
  estimate_parasitics -placement
  utl::info FLW 992 [format "select repeaters removed, worst setup into the endpoints %.1f ps" [select_worst $endpoints]]
}
detailed_placement
check_placement -verbose
