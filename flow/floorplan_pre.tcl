# Barred cells, before the floorplan's timing repair

# The floorplan step repairs timing before any ORFS step has read
# DONT_USE_CELLS, and would otherwise move flip-flops to RVT.
set_dont_use $::env(DONT_USE_CELLS)

# Router settings of the level
if { [info exists ::env(ROUTER_SETTINGS_TCL)] } {
  source $::env(ROUTER_SETTINGS_TCL)
}
