# Before the clock tree

source [file join [file dirname [info script]] util.tcl]

# Placement regions
# The legalizer keeps every cell that is not in a region's group out of the
# region, so the tree's buffers and the later repairs' stood at a wide
# region's edge, up to 60 um from their loads. The regions have placed
# their groups by now and are given up here.
if { [info exists ::env(RELEASE_REGIONS)] && $::env(RELEASE_REGIONS) } {
  set released [llength [[ord::get_db_block] getRegions]]
  foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  utl::info FLW 997 "$released placement regions given up before the clock tree"
}

# SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. The
# SRAM clock pins are taken off their nets here, and cts_post.tcl feeds
# each from the register tree through a buffer of its own.
set ::sram_clock_pins {}
set partitions [expr { [info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : {} }]
foreach inst [block_macros] {
  if { [[$inst getMaster] getName] in $partitions } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
