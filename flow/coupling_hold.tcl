# Hold margin for coupling at some ports and registers

source [file join [file dirname [info script]] coupling_util.tcl]

# Paths from COUPLING_HOLD_PORTS and into COUPLING_HOLD_SINKS
estimate_parasitics -placement
set selections {}
set paths {}
set port_patterns [coupling_env COUPLING_HOLD_PORTS {}]
if { [llength $port_patterns] } {
  set ports [get_ports $port_patterns]
  if { ![llength $ports] } {
    utl::error FLW 1025 "no port matches COUPLING_HOLD_PORTS"
  }
  lappend selections [list -from $ports]
}
set sink_patterns [coupling_env COUPLING_HOLD_SINKS {}]
if { [llength $sink_patterns] } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isSequential] || ![coupling_match [$inst getName] $sink_patterns] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  if { ![llength $pins] } {
    utl::error FLW 1031 "no register matches COUPLING_HOLD_SINKS"
  }
  lappend selections [list -to $pins]
}
# Registers that capture a hardened block's output (COUPLING_HOLD_THROUGH,
# the block's output pins) take the sinks' margin too
set through_patterns [coupling_env COUPLING_HOLD_THROUGH {}]
if { [llength $through_patterns] } {
  set through_pins [get_pins $through_patterns]
  if { ![llength $through_pins] } {
    utl::error FLW 1032 "no pin matches COUPLING_HOLD_THROUGH"
  }
  lappend selections [list -through $through_pins]
}
# Each selection's capturing clock pins, with its margin: the sinks and the
# registers behind the block outputs take COUPLING_HOLD_SINK_MARGIN where it
# is set
set margins [dict create]
set worst 1e9
foreach selection $selections {
  set margin $::env(COUPLING_HOLD_MARGIN)
  if { [lindex $selection 0] in {-to -through} && [coupling_env COUPLING_HOLD_SINK_MARGIN {}] ne "" } {
    set margin $::env(COUPLING_HOLD_SINK_MARGIN)
  }
  set found [find_timing_paths {*}$selection -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  if { [lindex $selection 0] eq "-through" } {
    set registers {}
    foreach path $found {
      if { ![catch { get_property $path endpoint_clock_pin } clock_pin] && $clock_pin ne "" } {
        lappend registers $path
      }
    }
    set found $registers
    utl::info FLW 1033 "[llength $found] registers capture the outputs named by COUPLING_HOLD_THROUGH"
  }
  lappend paths {*}$found
  foreach path $found {
    dict lappend margins $margin [get_full_name [get_property $path endpoint_clock_pin]]
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
}
if { ![llength $paths] } {
  utl::error FLW 1026 "no hold path starts at COUPLING_HOLD_PORTS or ends at COUPLING_HOLD_SINKS"
}
set clock_pins {}
dict for { margin names } $margins {
  dict set margins $margin [get_pins [lsort -unique $names]]
  lappend clock_pins {*}[dict get $margins $margin]
}

# A pin's uncertainty replaces its clock's, and no command returns the
# clock's, so it is read from the slack of one path with the pin's at 0.
set probe [lindex $paths 0]
set probe_pin [get_property $probe endpoint_clock_pin]
set before [get_property $probe slack]
set_clock_uncertainty -hold 0 $probe_pin
set probe [lindex [find_timing_paths -from [get_property $probe startpoint] -to [get_property $probe endpoint] \
  -path_delay min] 0]
set clock_uncertainty [expr { [get_property $probe slack] - $before }]
unset_clock_uncertainty -hold $probe_pin

# The flow's hold repair aims at HOLD_SLACK_MARGIN with the couplings
# counted once. Where a long port net runs beside others, or a capturing
# leaf parts from the launching one high in the tree, that falls short
# once the neighbours move. The capturing registers of these paths get
# COUPLING_HOLD_MARGIN ps more uncertainty for one repair.
dict for { margin pins } $margins {
  set_clock_uncertainty -hold [expr { $clock_uncertainty + $margin }] $pins
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
unset_clock_uncertainty -hold $clock_pins
detailed_placement
check_placement -verbose

set after 1e9
foreach selection $selections {
  set path [lindex [find_timing_paths {*}$selection -path_delay min] 0]
  set after [expr { min($after, [get_property $path slack]) }]
}
dict for { margin pins } $margins {
  utl::info FLW 1027 [format "hold at %d registers with %s ps more margin, aimed at %s" [llength $pins] $margin \
    [expr { $::env(HOLD_SLACK_MARGIN) + $margin }]]
}
utl::info FLW 1028 [format "hold at the selected registers: %.1f ps before, %.1f after" $worst $after]
