# Synthesis as synth.tcl does it, then the worst path of each group in SYNTH_PATH_GROUPS, one
# "name endpoints [startpoints]" a line

source [file join [file dirname [info script]] synth.tcl]

file delete -force $out/synth_paths
file mkdir $out/synth_paths
foreach line [split [env_or SYNTH_PATH_GROUPS ""] "\n"] {
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  set from {}
  if { [llength $line] > 2 } {
    set from [list -from [lindex $line 2]]
  }
  report_checks -path_count 1 {*}$from -to [lindex $line 1] > $out/synth_paths/[lindex $line 0].rpt
}
