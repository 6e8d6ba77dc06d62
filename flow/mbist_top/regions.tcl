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
# the column that its SRAM faces, so the one-cycle lookup stays short. The
# pattern finds registers and clock gates only, because synthesis names no
# gate after its module. The logic that feeds them and the SRAM's inputs is
# taken in by its fan-in, or the placer leaves it outside the column and
# every entry bit crosses the column's edge twice.
set srams {}
foreach inst [block_macros] {
  if { [lsearch -exact $::env(PARTITION_MASTERS) [[$inst getMaster] getName]] < 0 } {
    lappend srams $inst
  }
}
set merge_groups {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![[$inst getMaster] isBlock] && [regexp $::env(MERGE_PATTERN) $name -> index] } {
    dict lappend merge_groups $index $inst
  }
}
if { [dict size $merge_groups] != [llength $srams] } {
  utl::error FLW 917 "[dict size $merge_groups] merge buffers for [llength $srams] capture SRAMs"
}

# Fan-in through logic, up to registers, macros, ports and wide nets
proc logic_fan_in { seeds max_fanout } {
  set found [dict create]
  set pending $seeds
  while { [llength $pending] } {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
           || [llength [$net getITerms]] > $max_fanout } {
        continue
      }
      foreach driver [$net getITerms] {
        set cell [$driver getInst]
        set master [$cell getMaster]
        if { [$driver isOutputSignal] && ![$master isSequential] && ![$master isBlock]
             && ![dict exists $found $cell] } {
          dict set found $cell 1
          lappend pending $cell
        }
      }
    }
  }
  return [dict keys $found]
}

set sram_names [lsort [lmap inst $srams { $inst getName }]]
set owners [dict create]
foreach index [lsort -integer [dict keys $merge_groups]] sram_name $sram_names {
  set seeds [concat [dict get $merge_groups $index] [list [$block findInst $sram_name]]]
  foreach cell [logic_fan_in $seeds 32] {
    dict lappend owners $cell $index
  }
}
set logic_count 0
dict for { cell indexes } $owners {
  if { [llength [lsort -unique $indexes]] == 1 } {
    dict lappend merge_groups [lindex $indexes 0] $cell
    incr logic_count
  }
}
utl::info FLW 918 "$logic_count logic cells join the merge buffers"

set columns [dict create]
foreach index [lsort -integer [dict keys $merge_groups]] sram_name $sram_names {
  set sram [$block findInst $sram_name]
  set box [$sram getBBox]
  if { [$sram getOrient] eq "MY" } {
    set x_low [expr { [$box xMax] + $halo }]
  } else {
    set x_low [expr { [$box xMin] - [to_dbu $::env(MERGE_COLUMN_WIDTH)] + $halo }]
  }
  set x_high [expr { $x_low + [to_dbu $::env(MERGE_COLUMN_WIDTH)] - 2 * $halo }]
  dict lappend columns [list $x_low [$core yMin] $x_high [$box yMax]] $index
}

# Two SRAMs that face one column share it.
dict for { column indexes } $columns {
  set insts {}
  foreach index $indexes {
    lappend insts {*}[dict get $merge_groups $index]
  }
  make_region merge_[join $indexes _] {*}$column $insts
}

# Crossbar
# The crossbar's ports, the input buffers and the unload reader
# (CROSSBAR_PATTERN) stand in one region with the logic that only they feed
# from, so that the tiles' links end there and only output records and
# read data run out to the SRAMs.
set crossbar_seeds {}
foreach inst [$block getInsts] {
  if { [regexp $::env(CROSSBAR_PATTERN) [string map {\\ ""} [$inst getName]]] } {
    lappend crossbar_seeds $inst
  }
}
if { ![llength $crossbar_seeds] } {
  utl::error FLW 996 "no register matches $::env(CROSSBAR_PATTERN)"
}
set taken [dict create]
dict for { index insts } $merge_groups {
  foreach inst $insts {
    dict set taken $inst 1
  }
}
set crossbar_insts $crossbar_seeds
foreach cell [logic_fan_in $crossbar_seeds 32] {
  if { ![dict exists $taken $cell] } {
    lappend crossbar_insts $cell
  }
}
set sram_top [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMax }]]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 + [to_dbu $::env(CROSSBAR_REGION_OFFSET)] }]
set half_width [expr { [to_dbu $::env(CROSSBAR_REGION_WIDTH)] / 2 }]
make_region crossbar [expr { $centre_x - $half_width }] [$core yMin] [expr { $centre_x + $half_width }] $sram_top \
  [lsort -unique $crossbar_insts]

# Register file
# The top's registers, their counters, snapshots and read mux
# (REGISTER_FILE_PATTERN) stand in a column of REGISTER_FILE_WIDTH east of
# the crossbar's region with the logic that only they feed from, so that no
# counter or snapshot strays from the read mux: in the first trial of 3.1 a
# RUN_CYCLES snapshot stood 226 um from it and missed the split reading by
# 27 ps.
if { [info exists ::env(REGISTER_FILE_PATTERN)] && $::env(REGISTER_FILE_PATTERN) ne "" } {
  set file_seeds {}
  foreach inst [$block getInsts] {
    if { [regexp $::env(REGISTER_FILE_PATTERN) [string map {\\ ""} [$inst getName]]] } {
      lappend file_seeds $inst
    }
  }
  if { ![llength $file_seeds] } {
    utl::error FLW 1090 "no register matches $::env(REGISTER_FILE_PATTERN)"
  }
  foreach inst $crossbar_insts {
    dict set taken $inst 1
  }
  set file_insts $file_seeds
  foreach cell [logic_fan_in $file_seeds 32] {
    if { ![dict exists $taken $cell] } {
      lappend file_insts $cell
    }
  }
  set file_x_low [expr { $centre_x + $half_width + $halo }]
  make_region register_file $file_x_low [$core yMin] \
    [expr { $file_x_low + [to_dbu $::env(REGISTER_FILE_WIDTH)] }] $sram_top [lsort -unique $file_insts]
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
