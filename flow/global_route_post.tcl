# After global routing

# Threshold voltage recovery, with hold repaired after it
if { [info exists ::env(VT_RECOVER_MARGIN)] && $::env(VT_RECOVER_MARGIN) ne "" } {
  source [file join [file dirname [info script]] vt_recover.tcl]
}

# Spare cells for the repair's repeaters
# The repair above adds repeaters along long wires after the clusters were
# placed, so clusters are added where one now lies too far from all.
if { [info exists ::env(SPARE_CLUSTER_PITCH)] && $::env(SPARE_CLUSTER_PITCH) ne "" } {
  global_route -start_incremental
  set ::env(SPARE_TOPUP) 1
  source [file join [file dirname [info script]] spare_cells.tcl]
  unset ::env(SPARE_TOPUP)
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set ::env(STAGE_NAME) 5_1_grt
set ::env(STAGE_PARASITICS) global_routing
source [file join [file dirname [info script]] report_stage.tcl]
