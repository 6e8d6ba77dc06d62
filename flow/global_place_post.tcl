# After the first global placement: judge it, then stitch the scan chains

set ::env(STAGE_NAME) 3_3_place_gp
source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
