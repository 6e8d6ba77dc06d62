# Threshold voltage trim of the routed top, for leakage and virus power

# LVT cells that keep TRIM_MARGIN ps of setup slack at the slow corner,
# read with the parasitics extracted from the routed wires, go to their RVT
# twins: logic cells, and the scan flip-flops, whose clock pin takes 3%
# less capacitance and up to a tenth less internal power in RVT. RVT draws
# about a tenth of LVT's leakage. The twins have the same outline and pins
# (the LEFs differ only in the implant layers of the obstructions), so no
# cell moves and no wire changes.
#
# Left alone: clock gates, lockup latches and the reset synchronizers'
# flip-flops, every logic cell on a clock net, tie and physical cells, the
# spares, and the cones into and out of the tiles' pins, whose timing on
# the top's side is judged against the tile's port budgets.
#
# One session a mode (TRIM_MODE, through the constraints' SIGNOFF_MODE),
# each from the routed database (TRIM_IN). In the first (TRIM_LIST_IN
# unset) every candidate with TRIM_MARGIN plus TRIM_GUARD ps of setup
# slack is swapped; in the others the cells of the list that the mode
# before wrote. A swapped cell goes back to LVT if it is left below
# TRIM_MARGIN of setup slack, or if one of the pins that it can change (its
# own and its inputs' drivers) ends below TRIM_MARGIN of setup slack or
# below TRIM_HOLD_FLOOR ps of hold slack at the fast corner and is worse
# than before; timing is read again until no swapped cell is short. Each
# session writes its list (TRIM_LIST_OUT), and the last the database
# (TRIM_OUT).
source [file join [file dirname [info script]] util.tcl]

set margin $::env(TRIM_MARGIN)
set guard $::env(TRIM_GUARD)
set hold_floor $::env(TRIM_HOLD_FLOOR)
set mode $::env(SIGNOFF_MODE)

define_corners slow fast
foreach lib $::env(TRIM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TRIM_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TRIM_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(TRIM_OUT_DIR)/vt_trim.spef
if { ![file exists $spef] } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
foreach corner { slow fast } {
  read_spef -corner $corner $spef
}

proc trim_report { label } {
  global mode
  utl::info FLW 1060 [format "%s, %s: setup %.1f ps at slow, hold %.1f ps at fast" $mode $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

# The signal pins of an instance, as timing pins
proc trim_own_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

# The pins whose timing a swap can change: the cell's own signal pins, and
# the drivers of its signal inputs, whose load it sets
proc trim_pins { inst } {
  set pins [trim_own_pins $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if { [llength $pin] } {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc trim_worst { pins property } {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

trim_report "before the trim"
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]

set counts [dict create sequential 0 clock 0 physical 0 spare 0 cone 0 short 0]
set candidates {}
if { ![info exists ::env(TRIM_LIST_IN)] } {
  # Cones of the tiles' pins
  set kept [dict create]
  set tile_inputs {}
  set tile_outputs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(TRIM_PARTITION) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { ![llength $pin] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend tile_inputs $pin
      } elseif { [$iterm isOutputSignal] } {
        lappend tile_outputs $pin
      }
    }
  }
  if { ![llength $tile_inputs] || ![llength $tile_outputs] } {
    utl::error FLW 1061 "no pins of $::env(TRIM_PARTITION) found"
  }
  foreach cell [concat [get_fanin -to $tile_inputs -flat -only_cells] \
                  [get_fanout -from $tile_outputs -flat -only_cells]] {
    dict set kept [get_full_name $cell] 1
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if { ![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] } {
      continue
    }
    set name [$inst getName]
    set flop [regexp {^(SDFH|DFFHQN)} $base]
    if { !$flop && [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base] } {
      dict incr counts sequential
      continue
    }
    if { [regexp {^(TIE|TAP|FILL|DECAP)} $base] || [$master isFiller] || [$master isEndCap] } {
      continue
    }
    if { [string match "$::env(SPARE_PREFIX)*" $name] } {
      dict incr counts spare
      continue
    }
    if { !$flop } {
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          set on_clock 1
          break
        }
      }
      if { $on_clock || [regexp {^(clkbuf|clkload|clk_|cts_)} $name] } {
        dict incr counts clock
        continue
      }
    }
    if { [dict exists $kept $name] } {
      dict incr counts cone
      continue
    }
    set twin ${base}_ASAP7_75t_R
    if { [[ord::get_db] findMaster $twin] eq "NULL" } {
      dict incr counts physical
      continue
    }
    if { [trim_worst [trim_pins $inst] slack_max] < $margin + $guard } {
      dict incr counts short
      continue
    }
    lappend candidates [list $name $master_name $twin]
  }
  utl::info FLW 1062 [format "trim candidates: %d; left alone: %d sequential, %d on clock nets, %d without a twin, %d spares, %d in the tiles' cones, %d with less than %.0f ps" \
    [llength $candidates] [dict get $counts sequential] [dict get $counts clock] [dict get $counts physical] \
    [dict get $counts spare] [dict get $counts cone] [dict get $counts short] [expr { $margin + $guard }]]
} else {
  set handle [open $::env(TRIM_LIST_IN)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^#} $line] || [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^swapped|^setup} $line] } {
      continue
    }
    if { ![regexp {^(\S+) (\S+) -> (\S+)$} $line -> name lvt rvt] } {
      utl::error FLW 1066 "unread line in $::env(TRIM_LIST_IN): $line"
    }
    if { [$block findInst $name] eq "NULL" || [[[$block findInst $name] getMaster] getName] ne $lvt } {
      utl::error FLW 1067 "$name is no $lvt in $::env(TRIM_IN)"
    }
    lappend candidates [list $name $lvt $rvt]
  }
  close $handle
  utl::info FLW 1062 [format "trim candidates: %d from %s" [llength $candidates] $::env(TRIM_LIST_IN)]
}

# Slack before, on the pins that each swap can change
set hold_was [dict create]
set setup_was [dict create]
foreach entry $candidates {
  set name [lindex $entry 0]
  set pins [trim_pins [$block findInst $name]]
  dict set hold_was $name [trim_worst $pins slack_min]
  dict set setup_was $name [trim_worst $pins slack_max]
}

set swapped [dict create]
foreach entry $candidates {
  lassign $entry name lvt rvt
  replace_cell [get_cells $name] $rvt
  dict set swapped $name $lvt
}

set round 0
while { 1 } {
  incr round
  set back {}
  dict for {name lvt} $swapped {
    set inst [$block findInst $name]
    set pins [trim_pins $inst]
    set setup [trim_worst $pins slack_max]
    set hold [trim_worst $pins slack_min]
    if { [trim_worst [trim_own_pins $inst] slack_max] < $margin
         || ($setup < $margin && $setup < [dict get $setup_was $name] - 0.01)
         || ($hold < $hold_floor && $hold < [dict get $hold_was $name] - 0.01) } {
      lappend back $name
    }
  }
  utl::info FLW 1063 [format "%s, round %d: %d swapped, %d taken back" $mode $round [dict size $swapped] [llength $back]]
  if { ![llength $back] } {
    break
  }
  if { $round >= 40 } {
    utl::error FLW 1064 "trim: swapped cells still short after $round rounds"
  }
  foreach name $back {
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
  }
}

trim_report "after the trim"
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
# No path may end below the margins worse than it was. The swaps leave
# those paths alone, but the flip-flops' lighter clock pins move the
# leaves' arrivals by a fraction of a picosecond.
if { ($setup_after < $margin && $setup_after < $setup_before - 1.0)
     || ($hold_after < $hold_floor && $hold_after < $hold_before - 1.0) } {
  utl::error FLW 1065 [format "%s: the trim made the worst slack worse: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $mode $setup_before $setup_after $hold_before $hold_after]
}

set flops 0
dict for {name lvt} $swapped {
  incr flops [regexp {^(SDFH|DFFHQN)} $lvt]
}
utl::info FLW 1068 [format "%s: %d cells to RVT, %d of them flip-flops" $mode [dict size $swapped] $flops]

set handle [open $::env(TRIM_LIST_OUT) w]
puts $handle "# generated by flow/vt_trim.tcl: cells swapped from LVT to RVT on the routed top, mode $mode"
puts $handle [format "swapped %d of %d candidates in %d rounds, %d flip-flops" [dict size $swapped] [llength $candidates] $round $flops]
puts $handle [format "setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps" \
  $setup_before $setup_after $hold_before $hold_after]
foreach name [lsort [dict keys $swapped]] {
  puts $handle "$name [dict get $swapped $name] -> [[[$block findInst $name] getMaster] getName]"
}
close $handle

if { [info exists ::env(TRIM_OUT)] } {
  write_db $::env(TRIM_OUT)
}
