# Timing view of a placed level at one corner, and its LEF abstract

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)

# flow.mk sets SDC_SKIP_DRIVERS, so the constraints leave out the driving
# cells, which the view would otherwise count into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(VIEW_NAME)_$corner \
  $::env(VIEW_OUT)/$::env(VIEW_NAME)_$corner.lib

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
