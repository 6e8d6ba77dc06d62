# Placement regions of the top's south band

source [file join [file dirname [info script]] .. util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [to_dbu $::env(MACRO_ROWS_HALO_X)]

proc make_region { name x_low y_low x_high y_high insts } {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 916 [format "region %s: %d cells in %.1f x %.1f um" $name [llength $insts] \
    [to_um [expr { $x_high - $x_low }]] [to_um [expr { $y_high - $y_low }]]]
}

# Merge buffers
# Each capture SRAM's merge buffer (MERGE_PATTERN, in name order) goes into
# the column that its SRAM faces, so the one-cycle lookup stays short.
set srams {}
foreach inst [block_macros] {
  if { [lsearch -exact $::env(PARTITION_MASTERS) [[$inst getMaster] getName]] < 0 } {
    lappend srams $inst
  }
}
set merge_groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp $::env(MERGE_PATTERN) $name -> index] } {
    dict lappend merge_groups $index $inst
  }
}
if { [dict size $merge_groups] != [llength $srams] } {
  utl::error FLW 917 "[dict size $merge_groups] merge buffers for [llength $srams] capture SRAMs"
}
set merge_indexes [lsort -integer [dict keys $merge_groups]]
foreach { west east } $srams { first second } $merge_indexes {
  set x_low [expr { [[$west getBBox] xMax] + $halo }]
  set x_high [expr { [[$east getBBox] xMin] - $halo }]
  set y_high [expr { min([[$west getBBox] yMax], [[$east getBBox] yMax]) }]
  make_region merge_${first}_$second $x_low [$core yMin] $x_high $y_high \
    [concat [dict get $merge_groups $first] [dict get $merge_groups $second]]
}

# Host corner
# The clk_host logic and the reset synchronizers stay by the clock and host
# pins at the south-west corner.
set corner_insts {}
foreach cell [all_registers -clock [get_clocks clk_host] -cells] {
  lappend corner_insts [sta::sta_to_db_inst $cell]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && [string match DFFASRHQN* [$master getName]] } {
    lappend corner_insts $inst
  }
}
lassign $::env(HOST_CORNER_SIZE) corner_width corner_height
make_region host_corner [$core xMin] [$core yMin] [expr { [$core xMin] + [to_dbu $corner_width] }] \
  [expr { [$core yMin] + [to_dbu $corner_height] }] [lsort -unique $corner_insts]
