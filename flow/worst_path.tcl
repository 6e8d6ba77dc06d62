# The worst path of one check over both levels, flat, as a timing report
# (for the committed sign-off excerpts)

set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
source [file join [file dirname [info script]] flat_load.tcl]

set min_max [expr { $corner eq "slow" ? "max" : "min" }]
report_checks -path_delay $min_max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1
