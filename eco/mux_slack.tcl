# Slack at read_data[8]'s D input and at every input of its last gates,
# read with the couplings counted once and split (late paths twice, early
# ones not at all), as the crosstalk bound reads them

set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set depth $::env(MUX_DEPTH)

set readings { nominal split }
define_corners {*}$readings
foreach reading $readings {
  foreach lib $::env(XTALK_LIBS) {
    read_liberty -corner $reading $lib
  }
}
foreach netlist $::env(XTALK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(XTALK_DESIGN)

set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

read_spef -corner nominal $::env(XTALK_SPEF)
read_spef -corner split -max -coupling_reduction_factor 2 $::env(XTALK_SPEF)
read_spef -corner split -min -coupling_reduction_factor 0 $::env(XTALK_SPEF)

set min_max [expr { $corner eq "slow" ? "max" : "min" }]
set check [expr { $corner eq "slow" ? "setup" : "hold" }]

proc worst_slack { pin reading } {
  set paths [find_timing_paths -through $pin -path_delay $::min_max -corner $reading -group_path_count 1]
  if { ![llength $paths] } {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%+.1f from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

proc report_pin { pin level } {
  set cell [get_cells -of_objects $pin]
  set line [format "%-5s %-5s %s %s (%s)" $::mode $::check [string repeat "  " $level] [get_full_name $pin] \
    [get_property $cell ref_name]]
  foreach reading $::readings {
    append line "  $reading [worst_slack $pin $reading]"
  }
  puts $line
}

# Pins named in MUX_PINS, such as the new register's D and SI
foreach name [expr { [info exists ::env(MUX_PINS)] ? $::env(MUX_PINS) : {} }] {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts "FAIL no pin $name"
    exit 1
  }
  report_pin $pin 0
}
if { $depth < 0 } {
  exit 0
}

# Walk back from D through the combinational gates, MUX_DEPTH deep
set register [get_cells "u_registers.read_data\\\[8\\\]*"]
if { [llength $register] != 1 } {
  puts "FAIL no single read_data\[8\] register"
  exit 1
}
set pending [list [list [get_pins -of_objects $register -filter "lib_pin_name == D"] 0]]
while { [llength $pending] } {
  lassign [lindex $pending end] pin level
  set pending [lrange $pending 0 end-1]
  report_pin $pin $level
  if { $level >= $depth } {
    continue
  }
  set drivers {}
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if { [get_property $other direction] eq "output" } {
      lappend drivers $other
    }
  }
  if { [llength $drivers] != 1 } {
    continue
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if { [get_property [get_lib_cells -of_objects $cell] is_sequential] } {
    continue
  }
  set inputs {}
  foreach other [get_pins -of_objects $cell] {
    if { [get_property $other direction] eq "input" } {
      lappend inputs $other
    }
  }
  foreach input [lreverse $inputs] {
    lappend pending [list $input [expr { $level + 1 }]]
  }
}
