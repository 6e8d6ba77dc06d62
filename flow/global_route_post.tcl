# After global routing

set ::env(STAGE_NAME) 5_1_grt
set ::env(STAGE_PARASITICS) global_routing
source [file join [file dirname [info script]] report_stage.tcl]
