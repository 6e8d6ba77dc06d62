# Tile SRAMs in a row along the north edge

source [file join [file dirname [info script]] .. util.tcl]

# Pairs in bank order (0 with 1, 2 with 3), each facing a collar column
# with its M4 pins, the western macro mirrored. The outer macros stand on
# the core's west and east edges and the pairs back to back in the middle,
# so the columns take all the width that is left.
set macros [block_macros]
if { [llength $macros] % 2 } {
  utl::error FLW 910 "expected SRAMs in pairs, found [llength $macros]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]
set back_gap $::env(MACRO_ROWS_HALO_X)

set macro_width 0.0
foreach inst $macros {
  set macro_width [expr { $macro_width + [to_um [[$inst getMaster] getWidth]] }]
}
set pair_count [expr { [llength $macros] / 2 }]
set column_width [expr { ($core_right - $core_left - $macro_width - ($pair_count - 1) * $back_gap) / $pair_count }]
if { $column_width < 10.0 } {
  utl::error FLW 911 "collar columns of [format %.1f $column_width] um are too narrow"
}

# Placement
set x $core_left
foreach { west east } $macros {
  foreach inst [list $west $east] orientation {MY R0} {
    set master [$inst getMaster]
    set y [below_on_track M4 [expr { $core_top - [to_um [$master getHeight]] }]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr { $x + [to_um [$master getWidth]] }]
    if { $inst eq $west } {
      set x [expr { $x + $column_width }]
    }
  }
  set x [expr { $x + $back_gap }]
}
utl::info FLW 912 "placed [llength $macros] SRAMs, collar columns [format %.2f $column_width] um wide"
