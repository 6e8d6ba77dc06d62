# Hold margins by path class
#
# The flow repairs hold to HOLD_SLACK_MARGIN at every endpoint, and
# coupling_hold.tcl gives the classes that coupling or a split of the tree
# reaches more. A scan hop within one leaf, whose launching and capturing
# registers hang on the same clock leaf net and whose wire is a few microns,
# needs only HOLD_BASE_MARGIN. Its scan input is left out of the repairs at
# the full margin (hold_class_exclude) and repaired alone at the base
# (hold_class_base_repair), which also takes the exception away again before
# the stage writes its constraints. A level without HOLD_BASE_MARGIN keeps
# one margin everywhere.

# Register that launches into a scan input, through hold buffers
proc hold_class_launcher { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} [$master getName]] } {
      return NULL
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set iterm $input
      }
    }
    if { $iterm eq "NULL" } {
      return NULL
    }
  }
  return NULL
}

# Net on a register's clock pin
proc hold_class_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta::db_to_sta_pin $iterm]] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs of the hops within one leaf
proc hold_class_leaf_hops { } {
  set pins {}
  set hops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set scan_in [$inst findITerm SI]
    if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
      continue
    }
    incr hops
    set launcher [hold_class_launcher $scan_in]
    if { $launcher eq "NULL" } {
      continue
    }
    set leaf [hold_class_clock_net $inst]
    if { $leaf ne "NULL" && $leaf eq [hold_class_clock_net $launcher] } {
      lappend pins [sta::db_to_sta_pin $scan_in]
    }
  }
  utl::info FLW 1070 "hold classes: [llength $pins] of $hops scan inputs are hops within one leaf"
  return $pins
}

proc hold_class_exclude { } {
  if { ![info exists ::env(HOLD_BASE_MARGIN)] || $::env(HOLD_BASE_MARGIN) eq "" } {
    return
  }
  set ::hold_class_pins [hold_class_leaf_hops]
  if { [llength $::hold_class_pins] } {
    set_false_path -hold -to $::hold_class_pins
  }
  utl::info FLW 1071 [format "hold classes: %d scan inputs within one leaf left to the base of %s ps" \
    [llength $::hold_class_pins] $::env(HOLD_BASE_MARGIN)]
}

proc hold_class_base_repair { } {
  if { ![info exists ::env(HOLD_BASE_MARGIN)] || $::env(HOLD_BASE_MARGIN) eq "" } {
    return
  }
  if { ![info exists ::hold_class_pins] } {
    utl::error FLW 1072 "hold classes: the base repair runs without the exclusion before it"
  }
  if { [llength $::hold_class_pins] } {
    unset_path_exceptions -hold -to $::hold_class_pins
  }
  unset ::hold_class_pins
  repair_timing -hold -hold_margin $::env(HOLD_BASE_MARGIN) -max_buffer_percent 40
  utl::info FLW 1073 [format "hold classes: base repair at %s ps, worst hold %.1f ps" $::env(HOLD_BASE_MARGIN) \
    [worst_slack -min]]
}
