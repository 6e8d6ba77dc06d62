# The ECO'd top from the spliced DEF, checked and saved for the final steps

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/spliced.def

check_placement -verbose
set wiring_faults [check_wiring]
if { $wiring_faults } {
  utl::error FLW 985 "$wiring_faults wiring faults after the splice"
}
detailed_route -check_only -output_drc $::env(ECO_OUT)/check_drc.rpt -verbose 1
write_db $::env(ECO_OUT)/5_route.odb
