# Worst slow-corner paths through the crossbar ports and into the merge buffers of the placed top (run in openroad)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach lef [list $platform/lef/fakeram_256x128.lef build/mbist_tile/views/mbist_tile.lef] { read_lef $lef }
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty build/mbist_tile/views/mbist_tile_slow.lib
read_def $::env(UNITS_DEF)
set ::env(SIGNOFF_MODE) func
read_sdc constraints/mbist_top.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
foreach {label pattern} {crossbar_arbiter {g_bank*u_crossbar*} merge_lookup {g_bank*u_merge*}} {
  set cells [get_cells $pattern]
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  puts "=== $label: worst path ending in $pattern"
  report_checks -path_delay max -to $pins -format full -digits 1
}
