# After global routing

# Drive of long runs again: the repair at global route adds repeaters of
# its own after the rule's first pass (the third trial of 3.1 ran a
# register file read-back over INVx2 repeaters it had added)
if { [info exists ::env(COUPLING_DRIVE_PATH_LENGTH)] && $::env(COUPLING_DRIVE_PATH_LENGTH) ne "" } {
  global_route -start_incremental
  set ::env(COUPLING_DRIVE_PARASITICS) global_routing
  source [file join [file dirname [info script]] coupling_drive.tcl]
  unset ::env(COUPLING_DRIVE_PARASITICS)
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Threshold voltage recovery, with hold repaired after it
if { [info exists ::env(VT_RECOVER_MARGIN)] && $::env(VT_RECOVER_MARGIN) ne "" } {
  source [file join [file dirname [info script]] vt_recover.tcl]
}

# Scan enable tree
# The constraints hold scan_en at its mode's value, so the repairs take
# the tree for a constant and left slews of 366 ps on it at the top
# (limit 320). It is repaired here with scan_en free.
if { [info exists ::env(SCAN_ENABLE_REPAIR)] && $::env(SCAN_ENABLE_REPAIR) } {
  global_route -start_incremental
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Hold at the base margin on the scan hops within one leaf, which the
# repairs above left out (hold_classes.tcl)
if { [info exists ::env(HOLD_BASE_MARGIN)] && $::env(HOLD_BASE_MARGIN) ne "" } {
  global_route -start_incremental
  hold_class_base_repair
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Hold from the coupling ports into the tiles (port_hold.tcl)
if { [info exists ::env(PORT_HOLD_BUFFER)] && $::env(PORT_HOLD_BUFFER) ne "" } {
  global_route -start_incremental
  source [file join [file dirname [info script]] port_hold.tcl]
  global_route -end_incremental
  estimate_parasitics -global_routing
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
