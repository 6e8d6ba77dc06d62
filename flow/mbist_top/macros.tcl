# Top macros: tiles along the north edge, capture SRAMs along the south edge

source [file join [file dirname [info script]] .. util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
set centre [expr { ($core_left + $core_right) / 2.0 }]

set tiles {}
set srams {}
foreach inst [block_macros] {
  if { [lsearch -exact $::env(PARTITION_MASTERS) [[$inst getMaster] getName]] >= 0 } {
    lappend tiles $inst
  } else {
    lappend srams $inst
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 913 "expected four capture SRAMs, found [llength $srams]"
}

# Tiles
# West to east in name order, with plain channels between them. The drop
# analysis draws a tile's current at its centre, where both rails arrive
# laterally from the nearest bump column of their own net. The row is set
# within the core so that the worst of these distances is least, which puts
# each tile centre as near as it can be to midway between a VDD and a VSS
# column.
set row_width 0.0
set centres {}
foreach inst $tiles {
  set width [to_um [[$inst getMaster] getWidth]]
  lappend centres [expr { $row_width + $width / 2.0 }]
  set row_width [expr { $row_width + $width + $::env(TILE_CHANNEL) }]
}
set row_width [expr { $row_width - $::env(TILE_CHANNEL) }]
if { $row_width > $core_right - $core_left } {
  utl::error FLW 914 "tile row of [format %.1f $row_width] um does not fit the core"
}

proc worst_column_distance { start centres pitch } {
  set worst 0.0
  foreach centre $centres {
    set phase [expr { fmod($start + $centre - $pitch / 2.0, $pitch) }]
    set worst [expr { max($worst, $pitch / 2.0 + abs($phase - $pitch / 2.0)) }]
  }
  return $worst
}

set pitch $::env(BUMP_PITCH)
set step [expr { 10 * [to_um [[[lindex [$block getRows] 0] getSite] getWidth]] }]
set centred [expr { $centre - $row_width / 2.0 }]
set x $centred
set best [worst_column_distance $x $centres $pitch]
for { set start $core_left } { $start + $row_width <= $core_right } { set start [expr { $start + $step }] } {
  set distance [worst_column_distance $start $centres $pitch]
  if { $distance < $best - 0.01 || ($distance < $best + 0.01 && abs($start - $centred) < abs($x - $centred)) } {
    set x $start
    set best $distance
  }
}
utl::info FLW 919 [format "tile row from x = %.2f um, tile centres at most %.1f um from a bump column of each net\
  (%.1f um centred)" $x $best [worst_column_distance $centred $centres $pitch]]
foreach inst $tiles {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list $x [below_on_track M4 [expr { $core_top - [to_um [$master getHeight]] }]]]
  $inst setPlacementStatus FIRM
  set x [expr { $x + [to_um [$master getWidth]] + $::env(TILE_CHANNEL) }]
}

# The channels between the tiles are left without rows, because a cell
# there would reach the south band only through the gap between the SRAMs
# and the tiles.
proc cut_channel_rows { x_low y_low x_high y_high } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr { ($x_low - $row_x) / $spacing }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
    }
    set right_start [expr { $row_x + $spacing * int(ceil(($x_high - $row_x) / double($spacing))) }]
    set right_sites [expr { ($row_end - $right_start) / $spacing }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}

set previous {}
foreach inst $tiles {
  if { $previous ne "" } {
    set box [$inst getBBox]
    cut_channel_rows [[$previous getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]
  }
  set previous $inst
}

# Capture SRAMs
# A standing SRAM fills the south band's height and closes M2 and M4 there,
# so every bus that crosses it runs on M6. SRAMs 0 and 1 stand west of the
# crossbar's region, each facing east to its own column, so that each is
# crossed by one output record and one SRAM's read data besides the links
# of the two western tiles. SRAMs 2 and 3 stand back to back by the east
# end, 2 facing west and 3 facing east to a column at the core's edge.
set sram_width [to_um [[[lindex $srams 0] getMaster] getWidth]]
set column $::env(MERGE_COLUMN_WIDTH)
set x [expr { $centre + $::env(CROSSBAR_REGION_OFFSET) - $::env(CROSSBAR_REGION_WIDTH) / 2.0 }]
foreach inst [lreverse [lrange $srams 0 1]] {
  set x [expr { $x - $column - $sram_width }]
  place_macro -macro_name [$inst getName] -orientation MY -location [list $x $core_bottom]
  $inst setPlacementStatus FIRM
}
lassign [lrange $srams 2 3] west east
set x [expr { $core_right - $column - $sram_width }]
place_macro -macro_name [$east getName] -orientation MY -location [list $x $core_bottom]
place_macro -macro_name [$west getName] -orientation R0 -location [list [expr { $x - $sram_width }] $core_bottom]
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM
utl::info FLW 915 "placed [llength $tiles] tiles in a row [format %.1f $row_width] um wide and [llength $srams] capture SRAMs"

source [file join [file dirname [info script]] regions.tcl]
