# The ECO'd top from the spliced DEF, checked and saved for the final steps

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/spliced.def

check_placement -verbose
set handle [open $::env(ECO_OUT)/start_wiring_faults.txt]
set start_faults [string trim [read $handle]]
close $handle
set wiring_faults [check_wiring]
if { $wiring_faults > $start_faults } {
  utl::error FLW 1055 "$wiring_faults wiring faults after the splice, $start_faults in the start layout"
}
detailed_route -check_only -output_drc $::env(ECO_OUT)/check_drc.rpt -verbose 1
write_db $::env(ECO_OUT)/5_route.odb
