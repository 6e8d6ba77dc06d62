# Clock gates of each bank on a driver of their own, after the padding

# Each bank's crossbar record register, merge input register, merge entries
# and write-out register hang from clock gates of their own, and most paths
# between them are a wire or one AND-OR stage. The tree builder takes each
# gate for a sink of the ungated tree, so the gates of one bank met only
# three or four levels below the root. The derates on the 200 ps of clock
# path that launch and capture did not share cost about 20 ps of hold at
# the fast corner, and the entries and the write-out register came 10 to
# 25 ps after the registers feeding them, so these paths took about 2,400
# hold buffers. Here each bank's gates get one buffer, and each gate is
# padded to the bank's latest gate less a lead (CLOCK_MERGE_LEADS), so that
# every stage is clocked a little before the one that feeds it. Figures
# are at the slow corner, midway between early and late arrival.
set corner slow
set clock_name clk_bist
set block [ord::get_db_block]
set shared_master [[ord::get_db] findMaster $::env(CLOCK_MERGE_BUFFER)]
set ::merge_padding_cell BUFx2_ASAP7_75t_L
set ::merge_padding_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set ::merge_padding_count 0

proc merge_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc merge_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins of about 16 registers under a gate, spread over its tree
proc merge_gate_sinks { gate } {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif { [[$inst getMaster] isSequential] } {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  if { ![llength $pins] } {
    utl::error FLW 980 "clock gate [$gate getName] clocks no registers"
  }
  set step [expr { max(1, [llength $pins] / 16) }]
  set sample {}
  for { set index 0 } { $index < [llength $pins] } { incr index $step } {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

proc merge_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc merge_gate_arrival { gate corner clock_name } {
  return [merge_mean [lmap pin $::merge_sinks([$gate getName]) { midway_arrival $pin $corner $clock_name }]]
}

proc merge_bank_arrivals { gates corner clock_name } {
  return [lmap gate $gates { merge_gate_arrival $gate $corner $clock_name }]
}

proc merge_bank_mean { gates corner clock_name } {
  return [merge_mean [merge_bank_arrivals $gates $corner $clock_name]]
}

# Padding at a clock input towards an aim
# The input's padding is taken out and built again. A buffer moves a gate
# by 20 to 35 ps, so the last one is sized to come nearest the aim, or left
# out where the measure comes nearer without it.
proc merge_pad { iterm aim bank measure } {
  set names {}
  for { set driver [merge_driver [$iterm getNet]] } \
    { $driver ne "NULL" && [string match clock_merge_padding_* [$driver getName]] } \
    { set driver [merge_driver [merge_input_net $driver]] } {
    lappend names [$driver getName]
  }
  if { [llength $names] } {
    remove_buffers {*}$names
    estimate_parasitics -placement
  }

  lassign [[$iterm getInst] getLocation] x y
  set pin [sta::db_to_sta_pin $iterm]
  set arrival [{*}$measure]
  for { set count 0 } { $aim - $arrival > $::env(CLOCK_MERGE_WINDOW) } { incr count } {
    if { $count == 16 } {
      utl::error FLW 982 [format "padding of %s does not converge: %.1f ps, aimed at %.1f" [get_full_name $pin] \
        $arrival $aim]
    }
    set name clock_merge_padding_${bank}_[incr ::merge_padding_count]
    insert_buffer -buffer_cell $::merge_padding_cell -load_pins [list $pin] \
      -location [list [to_um $x] [to_um $y]] -buffer_name $name -net_name $name
    set padding [merge_driver [$iterm getNet]]
    if { ![string match ${name}* [$padding getName]] } {
      utl::error FLW 986 "[get_full_name $pin] is not driven by the padding just added"
    }
    set best_master ""
    set best_error [expr { abs($aim - $arrival) }]
    foreach size $::merge_padding_sizes {
      $padding swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set error [expr { abs($aim - [{*}$measure]) }]
      if { $error < $best_error } {
        set best_master $size
        set best_error $error
      }
    }
    if { $best_master eq "" } {
      remove_buffers [$padding getName]
      estimate_parasitics -placement
      break
    }
    $padding swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
    set arrival [{*}$measure]
  }
}

proc merge_padding_count { iterm } {
  set count 0
  for { set driver [merge_driver [$iterm getNet]] } \
    { $driver ne "NULL" && [string match clock_merge_padding_* [$driver getName]] } \
    { set driver [merge_driver [merge_input_net $driver]] } {
    incr count
  }
  return $count
}

# Gates by bank
set banks [dict create]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] \
    && [regexp $::env(CLOCK_MERGE_GROUP) [string map {\\ {}} [$inst getName]] -> bank] } {
    dict lappend banks $bank $inst
  }
}
if { ![dict size $banks] } {
  utl::error FLW 981 "no clock gates match CLOCK_MERGE_GROUP"
}

estimate_parasitics -placement
foreach bank [lsort -integer [dict keys $banks]] {
  set gates [dict get $banks $bank]
  foreach gate $gates {
    set ::merge_sinks([$gate getName]) [merge_gate_sinks $gate]
  }
  set before [merge_bank_arrivals $gates $corner $clock_name]
  set target [merge_mean $before]

  set leads {}
  foreach gate $gates {
    set lead 0.0
    foreach { pattern value } $::env(CLOCK_MERGE_LEADS) {
      if { [regexp $pattern [string map {\\ {}} [$gate getName]]] } {
        set lead $value
        break
      }
    }
    lappend leads $lead
  }

  # Taps: the ungated tree from each gate's driver up to the root
  set taps {}
  foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    while { $net ne "NULL" && [lsearch -exact $taps $net] < 0 } {
      lappend taps $net
      set driver [merge_driver $net]
      if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [merge_input_net $driver]
    }
  }

  # Shared driver
  # It stands at the middle of the gates' bounding box rather than at their
  # mean, which keeps the wire to the far gates (record and input, by the
  # crossbar) short, and those come latest.
  set xs [lmap gate $gates { lindex [$gate getLocation] 0 }]
  set ys [lmap gate $gates { lindex [$gate getLocation] 1 }]
  set shared [odb::dbInst_create $block $shared_master clock_merge_buffer_$bank]
  $shared setLocation [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  $shared setPlacementStatus PLACED
  set shared_net [odb::dbNet_create $block clock_merge_$bank]
  $shared_net setSigType CLOCK
  [$shared findITerm Y] connect $shared_net
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    $iterm connect $shared_net
  }

  # Tap
  # The gates are padded up to the latest less its lead, so the bank will
  # end near that aim plus the mean lead. The tap that leaves it nearest
  # below its former mean is taken, and the shared driver is padded later.
  # A tap far from the shared driver hangs a long wire on a net high in the
  # tree and moves every register below it, the tiles' too, so only nets
  # whose driver stands within CLOCK_MERGE_TAP_REACH um are tried.
  set shared_input [$shared findITerm A]
  lassign [$shared getLocation] shared_x shared_y
  set tap NULL
  set tap_error 1e18
  # Where every tap within reach would leave the bank late, the reach is
  # doubled, and then lifted, since a bank clocked late breaks the skew
  # target over both levels.
  foreach reach [list $::env(CLOCK_MERGE_TAP_REACH) [expr { 2 * $::env(CLOCK_MERGE_TAP_REACH) }] 1e9] {
    foreach net $taps {
      set driver [merge_driver $net]
      # The root padding buffers (clock_padding.tcl) are sized for the
      # tree's first buffer alone: a bank hung on one of them put a 410 um
      # wire on a BUFx2 ahead of the whole tree, and the fourth and fifth
      # trials of 3.1 came out 150 ps late at every register.
      if { $driver eq "NULL" || [string match clock_padding_root* [$driver getName]] } {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      if { abs($driver_x - $shared_x) + abs($driver_y - $shared_y) > [to_dbu $reach] } {
        continue
      }
      $shared_input connect $net
      estimate_parasitics -placement
      set aim [tcl::mathfunc::max {*}[lmap arrival [merge_bank_arrivals $gates $corner $clock_name] lead $leads {
        expr { $arrival + $lead }
      }]]
      set error [expr { $target - ($aim - [merge_mean $leads]) }]
      if { $error < 0 } {
        set error [expr { 1e6 - $error }]
      }
      if { $error < $tap_error } {
        set tap $net
        set tap_error $error
      }
      $shared_input disconnect
    }
    if { $tap_error < 1e6 } {
      break
    }
  }
  if { $tap eq "NULL" } {
    utl::error FLW 984 "no tap on the ungated tree for bank $bank"
  }
  $shared_input connect $tap

  # Tree buffers left without loads
  foreach name [lmap net $taps { $net getName }] {
    set net [$block findNet $name]
    while { $net ne "NULL" && ![llength [$net getBTerms]] } {
      set driver [merge_driver $net]
      if { $driver eq "NULL" || [llength [$net getITerms]] > 1 } {
        break
      }
      set above [merge_input_net $driver]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $above
    }
  }
  estimate_parasitics -placement

  # Gates padded at their clock input
  # Each padding changes the load on the shared net and moves the other
  # gates by up to 20 ps, so the gates are padded again in two more passes.
  set aim [tcl::mathfunc::max {*}[lmap arrival [merge_bank_arrivals $gates $corner $clock_name] lead $leads {
    expr { $arrival + $lead }
  }]]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    foreach gate $gates lead $leads {
      merge_pad [$gate findITerm CLK] [expr { $aim - $lead }] $bank [list merge_gate_arrival $gate $corner $clock_name]
    }
  }

  # Bank back to its former mean, padded at the shared driver
  merge_pad $shared_input $target $bank [list merge_bank_mean $gates $corner $clock_name]

  set after [merge_bank_arrivals $gates $corner $clock_name]
  if { abs([merge_mean $after] - $target) > 3 * $::env(CLOCK_MERGE_WINDOW) } {
    utl::error FLW 991 [format "bank %s ends at a mean of %.1f ps, aimed at %.1f" $bank [merge_mean $after] $target]
  }
  set padded [merge_padding_count $shared_input]
  foreach gate $gates old $before new $after lead $leads {
    incr padded [merge_padding_count [$gate findITerm CLK]]
    utl::info FLW 985 [format "%s: %.1f ps, now %.1f, lead %.1f" [string map {\\ {}} [$gate getName]] $old $new $lead]
  }
  utl::info FLW 983 [format "bank %s: %d gates on %s from %s, %.1f to %.1f ps (mean %.1f), before %.1f to %.1f\
    (mean %.1f), %d padding buffers" $bank [llength $gates] [$shared getName] [$tap getName] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [merge_mean $after] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target $padded]
}

# Capture SRAMs
# Each SRAM's clock was aimed SRAM_CLOCK_LEAD ahead of the registers that
# write it (cts_post.tcl) before the padding and the steps above moved
# those registers, so it is aimed again, by the same rule and helpers.
foreach inst [$block getInsts] {
  if { ![string match sram_clock_buffer_* [$inst getName]] } {
    continue
  }
  set sram_iterm NULL
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set sram_iterm $iterm
    }
  }
  set sram [$sram_iterm getInst]
  set pin [sta::db_to_sta_pin $sram_iterm]
  set box [$sram_iterm getBBox]
  set nets [tap_nets $clock_name [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set aim [expr { [launch_arrival $sram $clock_name] - $::env(SRAM_CLOCK_LEAD) }]
  set input [$inst findITerm A]
  $input disconnect
  foreach net $nets {
    $input connect $net
    estimate_parasitics -placement
    if { [midway_arrival $pin $corner $clock_name] <= $aim } {
      break
    }
    $input disconnect
  }
  if { [$input getNet] eq "NULL" } {
    $input connect [lindex $nets end]
    estimate_parasitics -placement
  }
  utl::info FLW 987 [format "%s clock from %s at %.1f ps (aimed at %.1f or earlier)" [$sram getName] \
    [[$input getNet] getName] [midway_arrival $pin $corner $clock_name] $aim]
}
global_connect
