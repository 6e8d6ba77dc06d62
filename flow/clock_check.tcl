# clk_bist insertion delay and skew over both levels, from flat timing at
# one corner

# Every register's arrival is the midway between its early and late clock
# arrival, as in sign-off's port budgets. Clock gates and SRAMs are no
# registers here.
set corner $::env(CHECK_CORNER)
set clock_name clk_bist

source [file join [file dirname [info script]] flat_load.tcl]

# Arrivals by level
set arrivals [dict create mbist_tile {} mbist_top {}]
set farthest ""
set latest -1e9
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  set cell [get_property $pin instance]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" } {
    error "no $clock_name arrival at [get_full_name $pin]"
  }
  set arrival [expr { ($early + $late) / 2.0 }]
  set level [expr { [string first / [get_full_name $cell]] >= 0 ? "mbist_tile" : "mbist_top" }]
  dict lappend arrivals $level $arrival
  if { $level eq "mbist_tile" && $arrival > $latest } {
    set latest $arrival
    set farthest [get_full_name $pin]
  }
}

# Report
set failures 0
proc judge { ok text } {
  global failures
  puts [format "%-4s %s" [expr { $ok ? "ok" : "FAIL" }] $text]
  if { !$ok } {
    incr failures
  }
}
puts [format "%-10s %-6s %9s %9s %9s %9s" level corner registers earliest latest spread]
set all {}
dict for { level values } $arrivals {
  if { ![llength $values] } {
    error "no $clock_name registers in $level"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %-6s %9d %9.1f %9.1f %9.1f" $level $corner [llength $values] $low $high [expr { $high - $low }]]
  lappend all {*}$values
}
set skew [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]
lassign $::env(CHECK_SKEW_MAX) skew_max
judge [expr { $skew <= $skew_max }] [format "skew over both levels at %s: %.1f ps (at most %.0f)" $corner $skew $skew_max]
if { $corner eq $::env(CHECK_INSERTION_CORNER) } {
  lassign $::env(CHECK_INSERTION) insertion_low insertion_high
  judge [expr { $latest >= $insertion_low && $latest <= $insertion_high }] \
    [format "insertion to the farthest tile flip-flop at %s: %.1f ps (%s, %.0f to %.0f)" $corner $latest \
      $farthest $insertion_low $insertion_high]
}
if { $failures } {
  puts "$failures of the clock targets missed at $corner"
  exit 1
}
