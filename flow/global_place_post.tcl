# After the first global placement: judge it, release the registers that
# source_place.tcl held by their sources, then stitch the scan chains

set ::env(STAGE_NAME) 3_3_place_gp
source [file join [file dirname [info script]] report_stage.tcl]
if { [info exists ::env(SOURCE_PLACE_PATTERN)] && $::env(SOURCE_PLACE_PATTERN) ne "" } {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 1063 "$released cells held by their sources released to detailed placement"
}
source [file join [file dirname [info script]] scan_stitch.tcl]
