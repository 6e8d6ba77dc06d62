# Helpers for the layout scripts of both levels

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDefUnits]) }]
}

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}

# Bits of the named ports, each bus in ascending bit order
proc port_bits { names } {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if { $bterm_name eq $name } {
        lappend found [list -1 $bterm_name]
      } elseif { [regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name } {
        lappend found [list $index $bterm_name]
      }
    }
    if { ![llength $found] } {
      utl::error FLW 902 "no port named $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc check_all_ports_placed { listed } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [lsearch -exact $listed [$bterm getName]] < 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] } {
    utl::error FLW 903 "ports without a place in the pin plan: $missing"
  }
}

proc layer_track_pitch { layer_name axis } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $axis eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [to_um $step]
}

proc snap_to_track { layer_name axis value } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $axis eq "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr { round(([to_dbu $value] - $origin) / double($step)) }]
  set index [expr { max(0, min($count - 1, $index)) }]
  return [to_um [expr { $origin + $index * $step }]]
}

# A macro's origin on a multiple of the layer's track pitch puts its pins
# on the tracks. place_macro rounds up, which can push a macro that stands
# on the core's top edge past it, so macros there are rounded down here.
proc below_on_track { layer_name value } {
  set pitch [layer_track_pitch $layer_name y]
  return [expr { $pitch * floor($value / $pitch + 1e-9) }]
}

# Macros of the block, sorted by instance name
proc block_macros { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return [lsort -command compare_inst_names $macros]
}

proc compare_inst_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# Midway between early and late clock arrival at a pin (ps)
proc midway_arrival { pin corner clock_name } {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if { ![regexp "\\($clock_name \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    utl::error FLW 951 "no $clock_name arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}
