# Setup and hold at the D inputs of read_data[3:2], flat over both levels

set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
source [file join [file dirname [info script]] .. flow flat_load.tcl]

foreach bit {2 3} {
  set pin [get_pins "u_registers.read_data\\\[$bit\\\]\$_SDFF_PP0_/D"]
  if { [llength $pin] != 1 } {
    puts "FAIL no D pin of read_data\[$bit\]"
    exit 1
  }
  foreach { check min_max } { setup max hold min } {
    set path [lindex [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1] 0]
    if { $path eq "" || [get_property $path slack] eq "" } {
      puts "FAIL $mode $corner read_data\[$bit\] $check: no constrained path"
      exit 1
    }
    puts [format "%-7s %-4s read_data\[%s\] %-5s %7.1f ps from %s" $mode $corner $bit $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
