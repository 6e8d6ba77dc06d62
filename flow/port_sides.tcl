# The top's side of each tile port, from flat timing at one corner

# An output's side is the output delay that would give the tile's own
# reading the flat slack: T + L - uncertainty - pin arrival - slack for
# setup, slack - pin arrival + L + uncertainty for hold, with L the mean
# clock arrival at that tile's registers. An input's side is its pin
# arrival less L.
set corner $::env(CHECK_CORNER)
set uncertainty $::env(PORT_UNCERTAINTY)
set min_max [expr { $corner eq "slow" ? "max" : "min" }]

source [file join [file dirname [info script]] flat_load.tcl]

set clock [get_clocks clk_bist]
set period [get_property $clock period]

# Mean register clock arrival of each tile
set means [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_property $pin instance]
  if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
    continue
  }
  set name [get_full_name $pin]
  if { ![regexp {^(u_tile_[0-3])/} $name -> tile] } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" } {
    error "no clk_bist arrival at $name"
  }
  dict lappend means $tile [expr { ($early + $late) / 2.0 }]
}
if { [dict size $means] != 4 } {
  error "registers found in [dict size $means] tiles, not 4"
}
dict for { tile values } $means {
  dict set means $tile [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "mean %s %s %.1f ps over %d registers" $tile $corner [dict get $means $tile] [llength $values]]
}

# Worst path through each port pin
set out [open $::env(PORT_SIDES_OUT) w]
puts $out "tile\tport\tdirection\tcorner\tslack_ps\tpin_arrival_ps\tside_ps"
set unconstrained 0
foreach tile [lsort [dict keys $means]] {
  set mean [dict get $means $tile]
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin lib_pin_name]
    if { [string match clk_* $port] || [string match scan_* $port] } {
      continue
    }
    set direction [get_property $pin direction]
    set paths [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1]
    if { ![llength $paths] } {
      incr unconstrained
      puts $out [format "%s\t%s\t%s\t%s\t-\t-\t-" $tile $port $direction $corner]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    # A hierarchical pin is no point of a flat path, so an output takes the
    # arrival at the last pin inside the tile, and an input at the first.
    set arrival ""
    foreach point [get_property $path points] {
      set inside [string match $tile/* [get_full_name [get_property $point pin]]]
      if { $inside && ($direction eq "output" || $arrival eq "") } {
        set arrival [get_property $point arrival]
      }
    }
    if { $arrival eq "" || $slack eq "" || $slack eq "INF" } {
      error "no arrival or slack through [get_full_name $pin]"
    }
    if { $direction eq "output" && $min_max eq "max" } {
      set side [expr { $period + $mean - $uncertainty - $arrival - $slack }]
    } elseif { $direction eq "output" } {
      set side [expr { $slack - $arrival + $mean + $uncertainty }]
    } else {
      set side [expr { $arrival - $mean }]
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $tile $port $direction $corner $slack $arrival $side]
  }
}
close $out
puts "done: $unconstrained port pins without a constrained path"
