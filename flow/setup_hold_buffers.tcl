# Hold buffers on the worst setup paths, flat, at the slow corner

# A hold buffer on one of these paths costs setup where it is scarcest.
# Each one found is listed with the clock skew of its path (capture less
# launch arrival), which is the usual cause of the hold miss it mended.
set count $::env(CHECK_PATH_COUNT)

source [file join [file dirname [info script]] flat_load.tcl]

proc clock_pin_of { pin } {
  set inst [get_property $pin instance]
  if { $inst eq "" } {
    return ""
  }
  foreach name { CLK clk } {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
    if { [llength $clock_pin] == 1 } {
      return $clock_pin
    }
  }
  return ""
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { ![llength $paths] } {
  error "no constrained path"
}
set paths [lrange [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 $count-1]
set paths [lmap entry $paths { lindex $entry 0 }]
set found 0
set rank 0
foreach path $paths {
  incr rank
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set buffers {}
  foreach point [get_property $path points] {
    if { [catch { get_property $point pin } pin] } {
      error "path $rank from $start to $end: a point without a pin"
    }
    set inst [get_property $pin instance]
    if { $inst eq "" } {
      continue
    }
    set name [get_full_name $inst]
    if { [regexp {(^|/)hold[0-9]+$} $name] && [get_property $pin direction] eq "output" } {
      lappend buffers "$name ([get_property $inst ref_name])"
    }
  }
  set skew "-"
  set capture_pin [clock_pin_of [get_property $path endpoint]]
  set launch_pin [clock_pin_of [get_property $path startpoint]]
  if { $capture_pin ne "" && $launch_pin ne "" } {
    set skew [format "%.1f" [expr { [get_property $capture_pin arrival_max_rise] \
      - [get_property $launch_pin arrival_max_rise] }]]
  }
  if { [llength $buffers] } {
    incr found [llength $buffers]
    puts [format "path %2d %7.1f ps %s to %s, skew %s ps: hold buffers %s" $rank $slack $start $end $skew \
      [join $buffers ", "]]
  } else {
    puts [format "path %2d %7.1f ps %s to %s, skew %s ps: no hold buffer" $rank $slack $start $end $skew]
  }
}
puts "$found hold buffers on the $rank worst setup paths in $::env(SIGNOFF_MODE)"
