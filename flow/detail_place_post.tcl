# After detailed placement

set ::env(STAGE_NAME) 3_5_place_dp
source [file join [file dirname [info script]] report_stage.tcl]
