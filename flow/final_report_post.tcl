# After the final report: slack with the extracted parasitics at each corner

# The stock report reads the SPEF once for all corners, which leaves
# fast-corner hold a few ps off, so each corner reads it again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::env(STAGE_NAME) 6_final
set ::env(STAGE_PARASITICS) none
source [file join [file dirname [info script]] report_stage.tcl]
