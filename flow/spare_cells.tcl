# Spare cell clusters for metal-only changes, after the clock tree

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set pitch $::env(SPARE_CLUSTER_PITCH)
set prefix $::env(SPARE_PREFIX)

set masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL)] {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 1010 "no spare cell master $name"
  }
  dict set masters $name $master
}
set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
if { $clock_net eq "NULL" } {
  utl::error FLW 1011 "no clock net $::env(SPARE_CLOCK_NET) for the spare flip-flops"
}

# Clock sinks
# Registers on the ungated tree, with the net that clocks each. A spare
# flip-flop hangs on the net of the nearest one, so it adds a short wire
# to a leaf and runs whenever the clock does. Where no such register lies
# within SPARE_FLOP_REACH um, as by ports or in channels, the cluster gets
# no flip-flop: the leaf's wire out to it broke the clock slew limit at
# the top (96 ps against 60).
set sinks {}
set pending [list $clock_net]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] } {
      continue
    } elseif { [regexp {^(BUF|CKBUF)} [$master getName]] } {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      set box [$inst getBBox]
      lappend sinks [list $net [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    }
  }
}

proc nearest_sink { sinks x y } {
  set best NULL
  set best_distance 1e18
  foreach sink $sinks {
    set distance [expr { abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) }]
    if { $distance < $best_distance } {
      set best [lindex $sink 0]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Logic cells by grid square
# The core is cut into squares of at most SPARE_CLUSTER_PITCH um a side.
# A square with logic gets one cluster, at the logic cell nearest the
# mean of its square's logic, so no cluster starts on a macro or in an
# empty corner.
set core [$block getCoreArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]
set columns [expr { max(1, int(ceil([to_um [$core dx]] / $pitch))) }]
set rows [expr { max(1, int(ceil([to_um [$core dy]] / $pitch))) }]
set square_width [expr { [to_um [$core dx]] / $columns }]
set square_height [expr { [to_um [$core dy]] / $rows }]

# A second pass (SPARE_TOPUP) after the routing stage's repair keeps the
# clusters in place and only adds clusters for the repeaters that the
# repair put beyond SPARE_MAX_DISTANCE um from every cluster.
set topup [expr { [info exists ::env(SPARE_TOPUP)] && $::env(SPARE_TOPUP) }]
set existing [dict create]
set logic {}
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master isEndCap]
       || [regexp {^(TAPCELL|DECAP|FILL)} [$master getName]] || ![$inst isPlaced] } {
    continue
  }
  if { [regexp "^${prefix}(\\d+)_" [$inst getName] -> number] } {
    set box [$inst getBBox]
    dict lappend existing [scan $number %d] [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
    continue
  }
  set box [$inst getBBox]
  set x [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set column [expr { min($columns - 1, int(($x - $core_x) / $square_width)) }]
  set row [expr { min($rows - 1, int(($y - $core_y) / $square_height)) }]
  dict lappend squares [list $column $row] [list $x $y]
  lappend logic [list $x $y]
}

set sites {}
if { $topup } {
  dict for { number points } $existing {
    lappend sites [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
      [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
  }
  set squares [dict create]
}
set cover [expr { [info exists ::env(SPARE_SITES)] && $::env(SPARE_SITES) eq "cover" }]
if { $cover } {
  set squares [dict create]
}
foreach key [lsort -dictionary [dict keys $squares]] {
  set points [dict get $squares $key]
  set mean_x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set mean_y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point x y
    set distance [expr { hypot($x - $mean_x, $y - $mean_y) }]
    if { $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  lappend sites $best
}
set grid_sites [llength $sites]

# Sites by cover (SPARE_SITES = cover)
# The grid above places a site in every square that holds logic, wherever
# the logic lies in it, and the farthest cells then get sites of their own
# one at a time, so the sites overlap more than the reach needs. Here the
# sites are chosen instead as a greedy cover of the logic: each new site is
# the candidate that brings the most cells not yet within
# SPARE_MAX_DISTANCE um of a site within it. The candidates are logic
# cells, the one nearest the mean of each SPARE_COVER_BIN um square, so no
# site starts on a macro. The top-up covers the same way the cells that
# the existing clusters leave beyond the reach.
if { $cover } {
  set limit $::env(SPARE_MAX_DISTANCE)
  set bin $::env(SPARE_COVER_BIN)
  set lookup 10.0
  set near [dict create]
  set index 0
  foreach point $logic {
    dict lappend near [list [expr { int(floor([lindex $point 0] / $lookup)) }] \
      [expr { int(floor([lindex $point 1] / $lookup)) }]] $index
    incr index
  }
  # Cells still beyond the reach of every site
  set open [dict create]
  set index 0
  foreach point $logic {
    lassign $point x y
    set covered 0
    foreach site $sites {
      if { hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $limit } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      dict set open $index 1
    }
    incr index
  }
  # Candidates: the open cell nearest its bin's mean, from each bin
  set bins [dict create]
  foreach index [dict keys $open] {
    set point [lindex $logic $index]
    dict lappend bins [list [expr { int(floor([lindex $point 0] / $bin)) }] \
      [expr { int(floor([lindex $point 1] / $bin)) }]] $index
  }
  set candidates {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    set mean_x [expr { [tcl::mathop::+ {*}[lmap index $members { lindex $logic $index 0 }]] / [llength $members] }]
    set mean_y [expr { [tcl::mathop::+ {*}[lmap index $members { lindex $logic $index 1 }]] / [llength $members] }]
    set best {}
    set best_distance 1e18
    foreach index $members {
      lassign [lindex $logic $index] x y
      set distance [expr { hypot($x - $mean_x, $y - $mean_y) }]
      if { $distance < $best_distance } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lappend candidates $best
  }
  # The open cells within reach of each candidate
  set reaches {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set within {}
    for { set bx [expr { int(floor(($cx - $limit) / $lookup)) }] } { $bx <= int(floor(($cx + $limit) / $lookup)) } { incr bx } {
      for { set by [expr { int(floor(($cy - $limit) / $lookup)) }] } { $by <= int(floor(($cy + $limit) / $lookup)) } { incr by } {
        if { ![dict exists $near [list $bx $by]] } {
          continue
        }
        foreach index [dict get $near [list $bx $by]] {
          if { [dict exists $open $index]
               && hypot([lindex $logic $index 0] - $cx, [lindex $logic $index 1] - $cy) <= $limit } {
            lappend within $index
          }
        }
      }
    }
    lappend reaches $within
  }
  # Greedy cover with lazy counts: a count only falls as cells are
  # covered, so the largest stale count that is still true is the best.
  set counts [lmap within $reaches { llength $within }]
  while { [dict size $open] } {
    set best -1
    while { 1 } {
      set best -1
      set best_count 0
      set index 0
      foreach count $counts {
        if { $count > $best_count } {
          set best $index
          set best_count $count
        }
        incr index
      }
      if { $best < 0 } {
        break
      }
      set true 0
      foreach index [lindex $reaches $best] {
        incr true [dict exists $open $index]
      }
      lset counts $best $true
      if { $true == $best_count } {
        break
      }
    }
    if { $best < 0 } {
      utl::error FLW 1014 "[dict size $open] logic cells lie beyond $limit um of every candidate site"
    }
    lappend sites [lindex $candidates $best]
    foreach index [lindex $reaches $best] {
      dict unset open $index
    }
    lset counts $best 0
  }
}

# Logic that the grid leaves farther than SPARE_MAX_DISTANCE um from every
# site, in a corner of its square or beside a macro, gets a site of its
# own at the farthest cell, one at a time. The routing stage's repair adds
# repeaters later and the legalizer moves the clusters by a few um, so the
# limit here is kept below the one that the final layout is held to.
set reach {}
foreach point $logic {
  lassign $point x y
  set nearest 1e18
  foreach site $sites {
    set nearest [expr { min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1])) }]
  }
  lappend reach $nearest
}
while { [llength $logic] } {
  set farthest 0
  set index 0
  foreach distance $reach {
    if { $distance > [lindex $reach $farthest] } {
      set farthest $index
    }
    incr index
  }
  if { [lindex $reach $farthest] <= $::env(SPARE_MAX_DISTANCE) } {
    break
  }
  lassign [lindex $logic $farthest] site_x site_y
  lappend sites [list $site_x $site_y]
  set index 0
  foreach point $logic distance $reach {
    lset reach $index [expr { min($distance, hypot([lindex $point 0] - $site_x, [lindex $point 1] - $site_y)) }]
    incr index
  }
}

# Cluster placement
# The cells go side by side in two rows around the site and overlap the
# logic there, until detailed placement takes each to the nearest free
# sites.
proc row_at { y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return NULL
}

# A cluster that starts in a placement region joins it, because the
# legalizer keeps other cells out of a region and would carry the cluster
# tens of um away.
proc region_at { x y } {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return $region
      }
    }
  }
  return NULL
}

proc place_spare { inst x y } {
  set row [row_at $y]
  if { $row ne "NULL" } {
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set kinds {}
foreach name $::env(SPARE_CELLS) {
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $name -> base
  lappend kinds [string tolower $base]
}
set counts [dict create]
foreach kind $kinds {
  dict incr counts $kind
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [dict get $masters $::env(SPARE_TIE_CELL)]
regexp {^([A-Za-z0-9]+?)x[0-9p]+_} $::env(SPARE_TIE_CELL) -> tie_kind
set tie_kind [string tolower $tie_kind]
foreach mterm [$tie_master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    set tie_pin [$mterm getName]
  }
}

set spares {}
set tie_nets {}
set cluster [expr { [dict size $existing] ? [tcl::mathfunc::max {*}[dict keys $existing]] + 1 : 0 }]
set first_cluster $cluster
set in_regions 0
set flops 0
foreach site [lrange $sites [expr { $topup ? [dict size $existing] : 0 }] end] {
  lassign $site site_x site_y
  set label [format %02d $cluster]
  set cells {}

  set tie [odb::dbInst_create $block $tie_master "${prefix}${label}_${tie_kind}"]
  set tie_net [odb::dbNet_create $block "${prefix}${label}_tie"]
  [$tie findITerm $tie_pin] connect $tie_net
  lappend cells $tie
  lappend tie_nets $tie_net

  lassign [nearest_sink $sinks $site_x $site_y] leaf leaf_distance
  set seen [dict create]
  foreach name $::env(SPARE_CELLS) kind $kinds {
    set master [dict get $masters $name]
    if { [$master findMTerm $::env(SPARE_CLOCK_PIN)] ne "NULL" && $leaf_distance > $::env(SPARE_FLOP_REACH) } {
      continue
    }
    set suffix ""
    if { [dict get $counts $kind] > 1 } {
      set suffix "_[expr { [dict exists $seen $kind] ? [dict get $seen $kind] : 0 }]"
      dict incr seen $kind
    }
    set inst [odb::dbInst_create $block $master "${prefix}${label}_${kind}${suffix}"]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq $::env(SPARE_CLOCK_PIN) } {
        $iterm connect $leaf
        incr flops
      } else {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr { [to_dbu $site_x] - $width / 4 }]
  set y [to_dbu $site_y]
  set start_x $x
  set half [expr { $width / 2 }]
  set placed_width 0
  foreach inst $cells {
    if { $placed_width >= $half && $y == [to_dbu $site_y] } {
      set x $start_x
      set y [expr { $y - $row_height }]
    }
    place_spare $inst $x $y
    incr x [[$inst getMaster] getWidth]
    incr placed_width [[$inst getMaster] getWidth]
  }
  set region [region_at [to_dbu $site_x] [to_dbu $site_y]]
  if { $region ne "NULL" } {
    foreach inst $cells {
      $region addInst $inst
    }
    incr in_regions
  }
  lappend spares {*}$cells
  incr cluster
}

# The repair steps remove or rebuild cells that drive nothing, and would
# buffer or split the tie nets.
set_dont_touch [lmap inst $spares { $inst getName }]
set_dont_touch [lmap net $tie_nets { $net getName }]
global_connect
detailed_placement
estimate_parasitics -placement

if { $topup } {
  utl::info FLW 1013 [format "%d spare clusters added to %d for logic beyond %s um, %d cells; %d flip-flops on %s" \
    [expr { $cluster - $first_cluster }] [dict size $existing] $::env(SPARE_MAX_DISTANCE) [llength $spares] \
    $flops [$clock_net getName]]
} elseif { $cover } {
  utl::info FLW 1015 [format "%d spare clusters, %d cells in all, sited to cover the logic within %s um, %d in placement\
    regions; %d flip-flops on %s" $cluster [llength $spares] $::env(SPARE_MAX_DISTANCE) $in_regions $flops \
    [$clock_net getName]]
} else {
  utl::info FLW 1012 [format "%d spare clusters, %d cells in all: %d on a %d by %d grid of %.1f by %.1f um,\
    %d more for logic beyond %s um, %d in placement regions; %d flip-flops on %s" $cluster [llength $spares] \
    [llength [dict keys $squares]] $columns $rows $square_width $square_height [expr { $cluster - $grid_sites }] \
    $::env(SPARE_MAX_DISTANCE) $in_regions $flops [$clock_net getName]]
}
