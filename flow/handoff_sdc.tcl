# Constraints of one level in one mode, written out flat for hand-off, or
# read back from such a file to see that they time the level alike

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SDC_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SDC_TOP)

# Every cell needs its Liberty, or it is timed as an empty box.
set missing {}
foreach ref [lsort -unique [lmap inst [get_cells -hierarchical *] { get_property $inst ref_name }]] {
  if { ![llength [get_lib_cells -quiet */$ref]] } {
    lappend missing $ref
  }
}
if { [llength $missing] } {
  error "no Liberty cell for [join $missing {, }]"
}
read_spef $::env(SDC_SPEF)

proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst eq "" } {
      error "no $side path is timed"
    }
    lappend slacks [format %.3f $worst]
  }
  return $slacks
}

if { [info exists ::env(SDC_WRITTEN)] } {
  read_sdc $::env(SDC_WRITTEN)
  set handle [open $::env(SDC_SLACKS)]
  set expected [string trim [read $handle]]
  close $handle
  set found [worst_slacks]
  puts "setup and hold, project constraints: $expected, written: $found"
  foreach want $expected have $found {
    if { abs($want - $have) > 0.01 } {
      error "$::env(SDC_WRITTEN) times the level otherwise than the project constraints"
    }
  }
  exit
}

# The routed level has its tree, so the port budgets count from the mean
# clock arrival at the registers, as in sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(SDC_SOURCE)
write_sdc -no_timestamp $::env(SDC_OUT)
set handle [open $::env(SDC_OUT)]
set text [read $handle]
close $handle
set handle [open $::env(SDC_OUT) w]
puts $handle "# written by flow/handoff_sdc.tcl from $::env(SDC_SOURCE) in mode $::env(SDC_MODE), ps and fF"
puts -nonewline $handle $text
close $handle

set handle [open $::env(SDC_SLACKS) w]
puts $handle [worst_slacks]
close $handle
