# Scan chains by clock gate and location, after the first global placement

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set ring_width [expr { 4 * $row_height }]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Chain order
# SCAN_CHAINS gives each clock with the scan port bits of its chains, such
# as clk_bist:0,1,2,3. Seen from the scan pins, a clock's flip-flops are
# cut into sectors of equal count, one a chain.
#
# A hop between two clock gates' branches of the tree sees their skew and
# the derates of both uncommon paths, and nearly every such hop needed a
# hold buffer when chains went by location alone. So each chain is walked
# from its scan input to the nearest flip-flop behind the same clock gate,
# and goes to another gate's only where that saves more than
# SCAN_GATE_DETOUR um. The FIFO entries, each behind a gate of its own,
# are interleaved over the same area, so the walk trades some scan wire
# for far fewer such hops.
proc pin_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 930 "no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# Each flop is {inst x y gate}. Cells of a square grid hold the flops not
# yet walked, and the search widens ring by ring until no closer one can
# remain.
proc gate_walk { flops start_x start_y detour } {
  set cell_size 2.0
  set grid [dict create]
  foreach flop $flops {
    lassign $flop inst x y gate
    dict lappend grid [list [expr { int(floor($x / $cell_size)) }] [expr { int(floor($y / $cell_size)) }]] $flop
  }
  set left [llength $flops]
  set x $start_x
  set y $start_y
  set gate "\x00"
  set order {}
  while { $left } {
    set column [expr { int(floor($x / $cell_size)) }]
    set row [expr { int(floor($y / $cell_size)) }]
    set best_any {}
    set best_any_distance 1e18
    set best_same {}
    set best_same_distance 1e18
    for { set ring 0 } { 1 } { incr ring } {
      set bound [expr { min($best_same_distance, $best_any_distance + $detour) }]
      if { ($ring - 1) * $cell_size > $bound } {
        break
      }
      set keys {}
      for { set i [expr { -$ring }] } { $i <= $ring } { incr i } {
        if { abs($i) == $ring } {
          for { set j [expr { -$ring }] } { $j <= $ring } { incr j } {
            lappend keys [list [expr { $column + $i }] [expr { $row + $j }]]
          }
        } else {
          lappend keys [list [expr { $column + $i }] [expr { $row - $ring }]] \
            [list [expr { $column + $i }] [expr { $row + $ring }]]
        }
      }
      foreach key $keys {
        if { ![dict exists $grid $key] } {
          continue
        }
        foreach flop [dict get $grid $key] {
          set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
          if { $distance < $best_any_distance } {
            set best_any $flop
            set best_any_distance $distance
          }
          if { [lindex $flop 3] eq $gate && $distance < $best_same_distance } {
            set best_same $flop
            set best_same_distance $distance
          }
        }
      }
    }
    set next [expr { $best_same_distance <= $best_any_distance + $detour ? $best_same : $best_any }]
    lassign $next inst x y gate
    set key [list [expr { int(floor($x / $cell_size)) }] [expr { int(floor($y / $cell_size)) }]]
    set members [dict get $grid $key]
    set members [lreplace $members [lsearch -exact $members $next] [lsearch -exact $members $next]]
    if { [llength $members] } {
      dict set grid $key $members
    } else {
      dict unset grid $key
    }
    lappend order $inst
    incr left -1
  }
  return $order
}

set chained {}
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  set bits [split $bits ,]

  set pins {}
  foreach bit $bits {
    lappend pins [pin_centre "$::env(SCAN_IN_PORT)\[$bit\]"] [pin_centre "$::env(SCAN_OUT_PORT)\[$bit\]"]
  }
  set origin_x [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins] }]
  set origin_y [expr { [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins] }]

  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lassign [inst_center $inst] x y
      set angle [expr { atan2($y - $origin_y, $x - $origin_x) }]
      lappend flops [list $inst $x $y [clock_gate $inst] $angle]
      dict set chained $inst $clock
    }
  }
  if { [llength $flops] < [llength $bits] } {
    utl::error FLW 931 "clock $clock has [llength $flops] scan flip-flops for [llength $bits] chains"
  }

  set flops [lsort -real -index 4 $flops]
  set count [llength $flops]
  set chain_index 0
  foreach bit $bits {
    set first [expr { $chain_index * $count / [llength $bits] }]
    set last [expr { ($chain_index + 1) * $count / [llength $bits] - 1 }]
    lassign [pin_centre "$::env(SCAN_IN_PORT)\[$bit\]"] start_x start_y
    set order [gate_walk [lrange $flops $first $last] $start_x $start_y $::env(SCAN_GATE_DETOUR)]
    lappend chains [list $bit $clock $order]
    incr chain_index
  }
}

foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst] } {
    utl::error FLW 932 "scan flip-flop [$inst getName] is on no listed clock"
  }
}

# Chain ends
# A chain that ended on the first stage of a synchronizer would put the
# scan output on a crossing, so the last flip-flop that is none closes it.
# The D input is followed back through gates, because a reset crossing
# reaches its synchronizer through the test-mode bypass cells.
proc crossing_first_stage { inst clock chained } {
  set frontier [list [[$inst findITerm D] getNet]]
  set visited {}
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" || [dict exists $visited $net] } {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [dict exists $chained $driver] } {
          if { [dict get $chained $driver] ne $clock } {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set checked {}
foreach chain $chains {
  lassign $chain bit clock order
  if { [crossing_first_stage [lindex $order end] $clock $chained] } {
    for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
      if { ![crossing_first_stage [lindex $order $index] $clock $chained] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 938 "chain $bit holds only first stages of synchronizers"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend checked [list $bit $order]
}
set chains $checked

# Stitching
# SDFH has QN only, so each flip-flop inverts what it passes on: a bit
# reaches scan_out inverted once for every flip-flop of its chain.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_master { inst pattern } {
  return [expr { $inst ne "NULL" && [string match $pattern [[$inst getMaster] getName]] }]
}

foreach chain $chains {
  lassign $chain bit order
  set in_name "$::env(SCAN_IN_PORT)\[$bit\]"
  set out_name "$::env(SCAN_OUT_PORT)\[$bit\]"

  set in_net [port_net $in_name]
  set in_loads [$in_net getITerms]
  set in_buffer NULL
  if { [llength $in_loads] == 1 && [is_master [[lindex $in_loads 0] getInst] BUF*] } {
    set in_buffer [[lindex $in_loads 0] getInst]
    set previous [output_net [$in_buffer findITerm Y]]
  } else {
    set previous $in_net
  }
  set hops 0.0
  set gate_changes 0
  set last_gate [clock_gate [lindex $order 0]]
  lassign [pin_centre $in_name] last_x last_y
  foreach inst $order {
    lassign [inst_center $inst] x y
    set hops [expr { $hops + abs($x - $last_x) + abs($y - $last_y) }]
    set gate [clock_gate $inst]
    if { $gate ne $last_gate } {
      incr gate_changes
    }
    set last_gate $gate
    lassign [list $x $y] last_x last_y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }
  if { $in_buffer eq "NULL" } {
    insert_buffer -buffer_cell [$port_buffer getName] -net [$in_net getName] \
      -buffer_name scan_in_buffer_$bit -net_name scan_in_$bit
  }

  # The RTL ties scan_out low. That tie cell goes, and the chain drives the
  # port through the port buffer, or through a buffer of its own.
  set out_net [port_net $out_name]
  set driver [net_driver $out_net]
  set tie $driver
  set buffered [is_master $driver BUF*]
  if { $buffered } {
    set buffer_input [$driver findITerm A]
    set tie [net_driver [$buffer_input getNet]]
    $buffer_input disconnect
    $buffer_input connect $previous
  }
  if { ![is_master $tie TIE*] } {
    utl::error FLW 933 "$out_name is not tied low by the RTL"
  }
  set tie_net [[$tie findITerm [expr { [$tie findITerm L] ne "NULL" ? "L" : "H" }]] getNet]
  odb::dbInst_destroy $tie
  if { $tie_net ne $out_net && [llength [$tie_net getITerms]] == 0 } {
    odb::dbNet_destroy $tie_net
  }
  if { !$buffered } {
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [[$block findBTerm $out_name] getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
  }
  lassign [pin_centre $out_name] x y
  set hops [expr { $hops + abs($x - $last_x) + abs($y - $last_y) }]
  utl::info FLW 934 "chain $bit: [llength $order] flip-flops, $in_name to $out_name,\
    [format %.0f $hops] um from pin to pin, $gate_changes changes of clock gate"
}

# Scan enable tree
# The timing repair of the earlier steps buffers the enable without regard
# to place, so that tree is taken apart first.
proc collect_enable_sinks { net inverted } {
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINVDC)} $master_name] } {
      set output [[$inst getFirstOutput] getNet]
      lassign [collect_enable_sinks $output [expr { $inverted ^ [regexp {^(INV|CKINVDC)} $master_name] }]] \
        deeper_sinks deeper_cells
      lappend cells $inst {*}$deeper_cells
      lappend sinks {*}$deeper_sinks
    } else {
      if { $inverted } {
        utl::error FLW 936 "scan enable reaches [$inst getName] ($master_name) inverted"
      }
      lappend sinks $iterm
    }
  }
  return [list $sinks $cells]
}

set enable_net [[[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] getName]
set enable_root [$block findNet $enable_net]
lassign [collect_enable_sinks $enable_root 0] sinks cells
foreach inst $cells {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
    odb::dbNet_destroy $output
  }
}
foreach iterm $sinks {
  if { [$iterm getNet] ne $enable_root } {
    $iterm disconnect
    $iterm connect $enable_root
  }
}
utl::info FLW 937 "scan enable: [llength $sinks] pins, [llength $cells] earlier buffers removed"

# Groups of at most SCAN_ENABLE_FANOUT loads by halving the longer side,
# a buffer at the centre of each, level by level up to the port
proc split_groups { loads max_fanout } {
  if { [llength $loads] <= $max_fanout } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $max_fanout] \
    [split_groups [lrange $sorted $half end] $max_fanout]]
}

proc net_loads { net_name } {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

set max_fanout $::env(SCAN_ENABLE_FANOUT)
set loads [net_loads $enable_net]
set level 0
while { [llength $loads] > $max_fanout } {
  set index 0
  foreach group [split_groups $loads $max_fanout] {
    set pins [lmap load $group { sta::db_to_sta_pin [lindex $load 0] }]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    insert_buffer -buffer_cell [$port_buffer getName] -load_pins $pins -location [list $x $y] \
      -buffer_name scan_en_tree_${level}_$index -net_name scan_en_tree_${level}_$index
    incr index
  }
  utl::info FLW 935 "scan enable tree level $level: $index buffers"
  set loads [net_loads $enable_net]
  incr level
}
insert_buffer -buffer_cell [$port_buffer getName] -net $enable_net \
  -buffer_name scan_en_root -net_name scan_en_root

# The scan_out buffers were made here and need their supply pins joined.
global_connect
