# Floorplan and scan targets of a placed level

set level $::env(CHECK_LEVEL)

# Targets
set targets [dict create \
  mbist_tile [dict create \
    utilization_pct {52.5 55.5} aspect {1.5 1.7} pin_side south link_ports rec_ \
    link_centre_tolerance 0.1 macro_side north macro_orientations {R0 MY} hold_buffers 5 hold_strip_um 8.0 \
    routing_layer M6 supply_layer M6] \
  mbist_top [dict create \
    die_um {570 590 160 180} die_area_um2 100000 pin_side south corner_ports {clk_bist host_} corner_span 0.25 \
    tile_side north max_channel_um 12.0 sram_side south macro_orientations {R0 MY} \
    regions {merge_* host_corner} routing_layer M7 supply_layer M9]]
if { ![dict exists $targets $level] } {
  error "no targets for level $level"
}
set target [dict get $targets $level]

# One line a target. A target that cannot be judged fails too.
set failures 0
proc judge { name ok value } {
  global failures
  puts [format "%-4s %-28s %s" [expr { $ok ? "ok" : "FAIL" }] $name $value]
  if { !$ok } {
    incr failures
  }
}

# Flow settings
set settings [dict create]
foreach file $::env(CHECK_SETTINGS) {
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $handle
}
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "flow setting $name not found"
  }
  return [dict get $settings $name]
}

# Design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# The database's core is the rows' bounding box. Where the outline sets the
# core (CORE_AREA) and rows are cut under and between the tiles, that box
# ends below the tiles, so the set core is taken instead.
if { [dict exists $settings CORE_AREA] } {
  lassign [dict get $settings CORE_AREA] core_x_low core_y_low core_x_high core_y_high
  set core [odb::Rect]
  $core init [expr { round($core_x_low * $dbu) }] [expr { round($core_y_low * $dbu) }] \
    [expr { round($core_x_high * $dbu) }] [expr { round($core_y_high * $dbu) }]
}

proc macros_by_name { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $macros] { lindex $entry 1 }]
}

proc pin_box { bterm } {
  set bpins [$bterm getBPins]
  if { ![llength $bpins] } {
    return {}
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

proc edge_of { box } {
  global die
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if { $level eq "mbist_tile" } {
  # Placed cells after the scan swap and repair, taps and fill left out, as
  # in the stage summaries
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isEndCap] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set utilization [expr { 100.0 * $cell_area / ($core_width * $core_height) }]
  lassign [dict get $target utilization_pct] low high
  judge utilization [expr { $utilization >= $low && $utilization <= $high }] \
    [format "%.1f%% of the core (%.0f um2 placed in %.1f x %.1f um)" $utilization $cell_area $core_width $core_height]
  set aspect [expr { $core_width / $core_height }]
  lassign [dict get $target aspect] low high
  judge aspect_ratio [expr { $aspect >= $low && $aspect <= $high }] [format %.2f $aspect]
} else {
  lassign [dict get $target die_um] width_low width_high height_low height_high
  set width [um [$die dx]]
  set height [um [$die dy]]
  judge die_size [expr { $width >= $width_low && $width <= $width_high && $height >= $height_low && $height <= $height_high }] \
    [format "%.1f x %.1f um" $width $height]
  judge die_area [expr { $width * $height <= [dict get $target die_area_um2] }] \
    [format "%.0f um2, at most %d" [expr { $width * $height }] [dict get $target die_area_um2]]
}

# Pins
set wrong_side {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [pin_box $bterm]
  if { $box eq "" } {
    lappend unplaced [$bterm getName]
  } elseif { [edge_of $box] ne [dict get $target pin_side] } {
    lappend wrong_side "[$bterm getName]:[edge_of $box]"
  }
}
judge pins_placed [expr { ![llength $unplaced] }] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
judge pin_side [expr { ![llength $wrong_side] }] "[llength $wrong_side] off the [dict get $target pin_side] edge [lrange $wrong_side 0 4]"

proc pin_centres { prefix } {
  set centres {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $prefix* [$bterm getName]] } {
      set box [pin_box $bterm]
      if { $box ne "" } {
        lappend centres [list [$bterm getName] [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]]
      }
    }
  }
  return $centres
}

if { [dict exists $target link_ports] } {
  set link [pin_centres [dict get $target link_ports]]
  set xs [lmap entry $link { lindex $entry 1 }]
  set mid [expr { [um [expr { ([$die xMin] + [$die xMax]) / 2 }]] }]
  if { [llength $xs] } {
    set centre [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  } else {
    set centre -1e9
  }
  set offset [expr { abs($centre - $mid) / [um [$die dx]] }]
  judge link_in_middle [expr { [llength $xs] && $offset <= [dict get $target link_centre_tolerance] }] \
    [format "%d %s* pins centred %.1f um from the middle" [llength $xs] [dict get $target link_ports] [expr { $centre - $mid }]]
}

if { [dict exists $target corner_ports] } {
  lassign [dict get $target corner_ports] clock_port host_prefix
  set limit [expr { [um [$die xMin]] + [dict get $target corner_span] * [um [$die dx]] }]
  set all_xs [lmap entry [pin_centres ""] { lindex $entry 1 }]
  set clock_x [lindex [pin_centres $clock_port] 0 1]
  judge clock_at_corner [expr { $clock_x ne "" && $clock_x <= [tcl::mathfunc::min {*}$all_xs] }] \
    "$clock_port at x = $clock_x um"
  set far {}
  foreach entry [pin_centres $host_prefix] {
    if { [lindex $entry 1] > $limit } {
      lappend far [lindex $entry 0]
    }
  }
  judge host_by_corner [expr { ![llength $far] && [llength [pin_centres $host_prefix]] }] \
    "[llength $far] $host_prefix* pins beyond x = [format %.0f $limit] um"
}

# Macros
set macros [macros_by_name]
set tiles {}
set srams {}
foreach inst $macros {
  if { $level eq "mbist_top" && [[$inst getMaster] getName] in [setting PARTITION_MASTERS] } {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}
judge macros_present [expr { [llength $srams] > 0 }] "[llength $srams] SRAMs, [llength $tiles] tiles"

set orientations [dict get $target macro_orientations]
set bad_orient {}
foreach inst $macros {
  if { [$inst getOrient] ni $orientations } {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
}
judge macro_orientation [expr { ![llength $bad_orient] }] "[join $orientations " or "] only; wrong: $bad_orient"

proc on_edge { inst side } {
  global core
  set box [$inst getBBox]
  set tolerance 500
  switch $side {
    north { return [expr { abs([$box yMax] - [$core yMax]) <= $tolerance }] }
    south { return [expr { abs([$box yMin] - [$core yMin]) <= $tolerance }] }
  }
  return 0
}

set sram_side [expr { [dict exists $target macro_side] ? [dict get $target macro_side] : [dict get $target sram_side] }]
set off_edge {}
foreach inst $srams {
  if { ![on_edge $inst $sram_side] } {
    lappend off_edge [$inst getName]
  }
}
judge srams_on_edge [expr { ![llength $off_edge] }] "$sram_side edge; off it: $off_edge"

set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
       || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend misplaced [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$inst getName] < [$other getName] && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
         && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      lappend misplaced "[$inst getName] over [$other getName]"
    }
  }
}
judge macros_legal [expr { ![llength $misplaced] }] "fixed, inside the core, apart; not: $misplaced"

# Each SRAM's pin edge must face open rows. Its pins lie on the master's
# west edge, which is west for R0, east for MY and north for R270.
proc pin_edge { inst } {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    MY { return [list x [$box xMax] 1] }
    R270 { return [list y [$box yMax] 1] }
    R90 { return [list y [$box yMin] -1] }
    default { return [list x [$box xMin] -1] }
  }
}

proc to_dbu_um { value } {
  global dbu
  return [expr { round($value * $dbu) }]
}
set halo [to_dbu_um [setting MACRO_ROWS_HALO_X]]

set blocked_pins {}
foreach inst $srams {
  set box [$inst getBBox]
  lassign [pin_edge $inst] axis edge facing
  set probe [expr { $edge + $facing * ($halo + [to_dbu_um 1.0]) }]
  if { $axis eq "x" } {
    set beyond [expr { $probe < [$core xMin] || $probe > [$core xMax] }]
  } else {
    set beyond [expr { $probe < [$core yMin] || $probe > [$core yMax] }]
  }
  if { $beyond } {
    lappend blocked_pins "[$inst getName] faces the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other eq $inst } {
      continue
    }
    if { $axis eq "x" } {
      set hit [expr { $probe > [$other_box xMin] && $probe < [$other_box xMax]
                      && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] }]
    } else {
      set hit [expr { $probe > [$other_box yMin] && $probe < [$other_box yMax]
                      && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] }]
    }
    if { $hit } {
      lappend blocked_pins "[$inst getName] faces [$other getName]"
    }
  }
}
judge pins_face_logic [expr { ![llength $blocked_pins] }] "$blocked_pins"

# Keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if { [$cell xMax] > [$box xMin] - $halo + 1 && [$cell xMin] < [$box xMax] + $halo - 1
         && [$cell yMax] > [$box yMin] - $halo + 1 && [$cell yMin] < [$box yMax] + $halo - 1 } {
      incr intruders
    }
  }
}
judge macro_keepout [expr { $intruders == 0 }] "$intruders cells within [setting MACRO_ROWS_HALO_X] um of a macro"

# Room for hold buffers beside each SRAM's inputs
if { [dict exists $target hold_buffers] } {
  set buffer [$db findMaster [lindex [setting HOLD_BUF_CELL] 0]]
  set buffer_area [expr { [um [$buffer getWidth]] * [um [$buffer getHeight]] }]
  set strip [to_dbu_um [dict get $target hold_strip_um]]
  set short {}
  foreach inst $srams {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk" } {
        incr inputs
      }
    }
    set box [$inst getBBox]
    lassign [pin_edge $inst] axis edge facing
    if { $axis ne "x" } {
      lappend short "[$inst getName] with its pins on a north or south edge"
      continue
    }
    set near [expr { $edge + $facing * $halo }]
    set far [expr { $near + $facing * $strip }]
    set x_low [expr { min($near, $far) }]
    set x_high [expr { max($near, $far) }]
    set row_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr { min($x_high, [$row_box xMax]) - max($x_low, [$row_box xMin]) }]
      if { $dx > 0 && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax] } {
        set row_area [expr { $row_area + [um $dx] * [um [$row_box dy]] }]
      }
    }
    set used 0.0
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if { ![[$cell getMaster] isBlock] && [$cell_box xMin] >= $x_low && [$cell_box xMax] <= $x_high
           && [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax] } {
        set used [expr { $used + [um [$cell_box dx]] * [um [$cell_box dy]] }]
      }
    }
    set needed [expr { [dict get $target hold_buffers] * $inputs * $buffer_area }]
    set free [expr { $row_area - $used }]
    if { $free < $needed } {
      lappend short [format "%s %.0f of %.0f um2" [$inst getName] $free $needed]
    }
  }
  judge hold_buffer_room [expr { ![llength $short] }] \
    "[dict get $target hold_buffers] buffers an input within [dict get $target hold_strip_um] um; short: $short"
}

# Top: tile row and capture SRAM pairs
if { $level eq "mbist_top" } {
  set off_edge {}
  set order_ok 1
  set widest 0.0
  set previous {}
  foreach inst $tiles {
    if { ![on_edge $inst [dict get $target tile_side]] } {
      lappend off_edge [$inst getName]
    }
    if { $previous ne "" } {
      set gap [um [expr { [[$inst getBBox] xMin] - [[$previous getBBox] xMax] }]]
      if { $gap < 0 } {
        set order_ok 0
      }
      set widest [expr { max($widest, $gap) }]
    }
    set previous $inst
  }
  judge tiles_on_edge [expr { [llength $tiles] == 4 && ![llength $off_edge] }] "[llength $tiles] tiles; off the edge: $off_edge"
  judge tile_order [expr { $order_ok }] "[lmap inst $tiles { $inst getName }] west to east"
  judge tile_channels [expr { $widest <= [dict get $target max_channel_um] }] [format "widest %.1f um" $widest]
}

# Placement regions
if { [dict exists $target regions] } {
  set strays {}
  set names {}
  foreach region [$block getRegions] {
    lappend names [$region getName]
    set boxes [$region getBoundaries]
    foreach inst [$region getRegionInsts] {
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
             && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
          set inside 1
        }
      }
      if { !$inside } {
        lappend strays "[$inst getName] ([$region getName])"
      }
    }
  }
  set missing {}
  foreach pattern [dict get $target regions] {
    if { ![llength [lsearch -all -glob $names $pattern]] } {
      lappend missing $pattern
    }
  }
  judge regions_held [expr { ![llength $strays] && ![llength $missing] }] \
    "regions [lsort $names]; missing: $missing; cells outside: [llength $strays] [lrange $strays 0 2]"
}

# Scan chains
# Each chain is traced from its scan_in port through buffers, SI and QN
# pins and, at the top, through a tile's own chain, to its scan_out port.
proc scan_successors { net } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match [setting SCAN_OUT_PORT]* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "SI" } {
      lappend found [list flop $iterm]
    } elseif { [[$inst getMaster] isBlock] && [string match scan_in* $pin] } {
      lappend found [list block $iterm]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[scan_successors $output]
      }
    }
  }
  return $found
}

set chain_ports {}
foreach entry [setting SCAN_CHAINS] {
  lassign [split $entry :] clock bits
  foreach bit [split $bits ,] {
    lappend chain_ports [list $bit $clock]
  }
}
if { $level eq "mbist_top" } {
  foreach tile_index {0 1 2 3} {
    foreach chain {0 1 2 3} {
      lappend chain_ports [list [expr { 4 * $tile_index + $chain }] tile]
    }
  }
}

set chained 0
set lengths [dict create]
set broken {}
foreach entry $chain_ports {
  lassign $entry bit clock
  set in_port [$block findBTerm "[setting SCAN_IN_PORT]\[$bit\]"]
  set out_name "[setting SCAN_OUT_PORT]\[$bit\]"
  if { $in_port eq "NULL" || [$in_port getNet] eq "NULL" } {
    lappend broken "$bit: no scan_in"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set status open
  set through {}
  for { set step 0 } { $step < 100000 } { incr step } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      set names [lmap item $next { [lindex $item 1] getName }]
      set status "[llength $next] successors after $length flip-flops ($names)"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind eq "port" } {
      set status [expr { [$object getName] eq $out_name ? "ok" : "ends at [$object getName]" }]
      break
    } elseif { $kind eq "flop" } {
      incr length
      set net [[[$object getInst] findITerm QN] getNet]
    } else {
      set tile [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend through "[$tile getName]/$pin"
      regsub {^scan_in} $pin scan_out out_pin
      set net [[$tile findITerm $out_pin] getNet]
    }
    if { $net eq "NULL" } {
      set status "open after $length flip-flops"
      break
    }
  }
  if { $clock eq "tile" } {
    set tile_index [expr { $bit / 4 }]
    set expected "[[lindex $tiles $tile_index] getName]/[setting SCAN_IN_PORT]\[[expr { $bit % 4 }]\]"
    if { $status eq "ok" && $through ne [list $expected] } {
      set status "passes $through, not $expected"
    }
  }
  if { $status ne "ok" } {
    lappend broken "$bit: $status"
  } else {
    dict lappend lengths $clock $length
    incr chained $length
  }
}
judge scan_chains [expr { ![llength $broken] }] "[llength $chain_ports] chains; broken: $broken"

# Spare flip-flops stand in no chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [string match "[setting SPARE_PREFIX]*" [$inst getName]] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
judge scan_coverage [expr { $chained == $scan_flops }] \
  "$chained of $scan_flops scan flip-flops on the chains, $spare_flops spare flip-flops apart"

set unbalanced {}
dict for { clock counts } $lengths {
  if { $clock ne "tile" && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1 } {
    lappend unbalanced "$clock $counts"
  }
}
judge chain_balance [expr { ![llength $unbalanced] && [dict size $lengths] }] "lengths by clock: $lengths"

# Scan enable tree
set enable_port [$block findBTerm [setting SCAN_ENABLE_PORT]]
set widest 0
set pending [list [$enable_port getNet]]
while { [llength $pending] } {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
judge scan_enable_tree [expr { $widest <= [setting SCAN_ENABLE_FANOUT] }] \
  "largest fanout $widest, limit [setting SCAN_ENABLE_FANOUT]"

# Supply connections
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_connected [expr { ![llength $unconnected] }] \
  "[llength $unconnected] supply pins open [lrange $unconnected 0 3]"

# Routing and supply layers
set routing [setting MAX_ROUTING_LAYER]
judge routing_layer [expr { $routing eq [dict get $target routing_layer] }] "MAX_ROUTING_LAYER $routing"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
judge supply_pin_layer [expr { $supply_layers eq [list [dict get $target supply_layer]] }] "supply pins on $supply_layers"

puts "$failures of the targets missed"
if { $failures } {
  exit 1
}
