# Setup and hold over both levels, from flat timing in one mode at one
# corner

set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)

source [file join [file dirname [info script]] flat_load.tcl]

# Worst path of each check
set failures 0
foreach { check min_max } { setup max hold min } {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if { ![llength $paths] } {
    puts "FAIL $mode $corner $check: no constrained path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { $slack eq "" || $slack eq "INF" } {
    puts "FAIL $mode $corner $check: no slack on the worst path"
    incr failures
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set negative [total_negative_slack -$min_max]
  set ok [expr { $slack >= 0.0 }]
  if { !$ok } {
    incr failures
  }
  puts [format "%-4s %-7s %-4s %-5s worst %7.1f ps, total %9.1f ps, %s to %s" [expr { $ok ? "ok" : "FAIL" }] \
    $mode $corner $check $slack $negative $start $end]
}
if { $failures } {
  puts "$failures of the flat timing checks missed in $mode at $corner"
  exit 1
}
