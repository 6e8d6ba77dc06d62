# ECO 2 on the routed top: TOP_STATUS [8], drop seen, from spare cells only.
# drop_seen is set from the four CAPTURE_DROPS counters' held steps and
# cleared with them, and its read term enters read_data[8]'s mux on the
# counters' side, where the slack is. No cell is added, moved or resized:
# only pins are reconnected, so the base layers stay those of release 2.0.

source [file join [file dirname [info script]] .. flow util.tcl]

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set prefix eco2_drop_seen

proc must_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1040 "no instance $name in the start database"
  }
  return $inst
}

proc must_find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 1041 "no net $name in the start database"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

# Source nets
# Each is a net of the routed netlist that already carries the signal,
# taken where it lies nearest the new cells. The reset is the leaf that
# feeds read_data[8]'s own reset gate, downstream of the reset
# synchronizer's test-mode select, and the clear is the leaf that clears
# the drop counters' held steps.
# The start layout's own wiring faults, which the spliced layout may keep
# but never add to
set handle [open $out/start_wiring_faults.txt w]
puts $handle [check_wiring]
close $handle

set read_register [must_find_inst {u_registers.read_data\[8\]$_SDFF_PP0_}]
set reset_gate [[driver_of [[$read_register findITerm D] getNet]] getInst]
set reset_net [[$reset_gate findITerm A] getNet]
set mux_gate [[driver_of [[$reset_gate findITerm B] getNet]] getInst]
if { [[$mux_gate getMaster] getName] ne "AND4x1_ASAP7_75t_L" || [[$reset_gate getMaster] getName] ne "NOR2x1_ASAP7_75t_R" } {
  utl::error FLW 1042 "read_data\[8\]'s last gates are not the NOR2 and AND4 of release 2.0"
}

# The AND4's input B carries the counters 0 and 8 side of the mux, with
# over 240 ps of setup slack at SS in the split reading; its input D
# carries the capture pointers' flags and is left alone.
set counter_side_pin [$mux_gate findITerm B]
set counter_side_net [$counter_side_pin getNet]

set held_names {}
for { set bank 0 } { $bank < 4 } { incr bank } {
  set held_register [must_find_inst "u_registers.g_bank_counter\\\[$bank\\\].u_counter.step_held\$_SDFF_PP0_"]
  lappend held_names [[$held_register findITerm QN] getNet]
}
lassign $held_names held_0 held_1 held_2 held_3
set clear_gate [[driver_of [[[must_find_inst {u_registers.g_bank_counter\[0\].u_counter.step_held$_SDFF_PP0_} \
  ] findITerm D] getNet]] getInst]
set clear_net [[$clear_gate findITerm B] getNet]

# Register address 0x00 (TOP_STATUS): the read mux's own decode, as its
# TOP_STATUS [4] term uses it. net5666 is low where header bits 7 to 3 are
# all 0, and _10496_ where bits 3 to 0 are.
set address_high_net [must_find_net net5666]
set address_low_net [must_find_net _10496_]

utl::info FLW 1043 "reset [$reset_net getName], clear [$clear_net getName], held steps\
  [join [lmap net $held_names { $net getName }] {, }], counter side [$counter_side_net getName]"

# Spares
# A taken spare's inputs leave its tie net one by one; an input that the
# function does not use stays on it.
set taken {}
set patch_nets {}

proc take_spare { name role } {
  set inst [must_find_inst $name]
  if { ![regexp {^spare_(\d+)_} $name -> cluster] } {
    utl::error FLW 1044 "$name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      utl::error FLW 1045 "spare $name already drives [$net getName]"
    }
  }
  # Spares are placed dont_touch; a taken one becomes a design cell
  $inst setDoNotTouch 0
  lappend ::taken [list $inst $cluster $role]
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::patch_nets $net
  return $net
}

# The spares' tie nets are dont_touch; they stay so once a pin is off.
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend ::patch_nets $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend ::patch_nets $net
}

# The register: its D is the next state, its QN drop_seen's complement
set register [take_spare spare_13_sdfh drop_seen_register]
set seen_n [add_net ${prefix}_n]
set next [add_net ${prefix}_next]
connect $register QN $seen_n
connect $register D $next

# Next state: ~clear & (drop_seen | any held step)
set held_01 [add_net ${prefix}_held_01]
set held_23 [add_net ${prefix}_held_23]
set no_held [add_net ${prefix}_no_held]
set gate [take_spare spare_38_nand2 held_step_0_or_1]
connect $gate A $held_0
connect $gate B $held_1
connect $gate Y $held_01
set gate [take_spare spare_38_oai21 held_step_2_or_3]
connect $gate A1 $held_2
connect $gate B $held_3
connect $gate Y $held_23
set gate [take_spare spare_38_nor2 no_held_step]
connect $gate A $held_01
connect $gate B $held_23
connect $gate Y $no_held
set gate [take_spare spare_13_aoi21 next_state]
connect $gate A1 $no_held
connect $gate A2 $seen_n
connect $gate B $clear_net
connect $gate Y $next

# Read term: address 0, drop_seen and not reset, taken out of the
# counter side of the AND4, so the AND4 output falls and the bit reads 1.
# The address decode is tapped beside its own wiring, because its nets
# also carry the command response's decode, which a long branch slowed
# by 15 ps in the split reading.
set address_zero [add_net ${prefix}_address_zero]
set live [add_net ${prefix}_live]
set term_n [add_net ${prefix}_term_n]
set counter_side_n [add_net ${prefix}_counter_side_n]
set counter_side [add_net ${prefix}_counter_side]
set gate [take_spare spare_13_nor2 address_zero]
connect $gate A $address_high_net
connect $gate B $address_low_net
connect $gate Y $address_zero
set gate [take_spare spare_28_nor2 drop_seen_out_of_reset]
connect $gate A $seen_n
connect $gate B $reset_net
connect $gate Y $live
set gate [take_spare spare_13_nand2 read_term_inverted]
connect $gate A $address_zero
connect $gate B $live
connect $gate Y $term_n
set gate [take_spare spare_13_oai21 counter_side_and_no_term_inverted]
connect $gate A1 $counter_side_net
connect $gate B $term_n
connect $gate Y $counter_side_n
set gate [take_spare spare_13_inv_0 counter_side_and_no_term]
connect $gate A $counter_side_n
connect $gate Y $counter_side
$counter_side_pin disconnect
$counter_side_pin connect $counter_side

# Scan
# The register goes between two neighbouring flip-flops of its own
# clk_bist leaf that follow each other on a chain: the first one's scan
# data moves to the new SI, and the new QN feeds the second one's SI.
set leaf [[$register findITerm CLK] getNet]
set best ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] ne "CLK" || $inst eq $register || [string match spare_* [$inst getName]]
       || [$inst findITerm SI] eq "NULL" } {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  set source [driver_of $scan_net]
  if { $source eq "NULL" || [[$source getMTerm] getName] ne "QN" } {
    continue
  }
  set previous [$source getInst]
  if { [[$previous findITerm CLK] getNet] ne $leaf } {
    continue
  }
  lassign [inst_center $register] x y
  lassign [inst_center $inst] x1 y1
  lassign [inst_center $previous] x0 y0
  set length [expr { abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y) }]
  if { $best eq "" || $length < [lindex $best 0] } {
    set best [list $length $previous $inst $scan_net]
  }
}
if { $best eq "" } {
  utl::error FLW 1046 "no two neighbouring flip-flops of [$leaf getName] on one chain"
}
lassign $best scan_length scan_previous scan_next scan_net
connect $register SI $scan_net
connect $scan_next SI $seen_n

# Scan enable from the nearest buffer that drives design flip-flops' SE
lassign [inst_center $register] x y
set best ""
foreach net [$block getNets] {
  set driver [driver_of $net]
  if { $driver eq "NULL" || [string match spare_* [[$driver getInst] getName]] } {
    continue
  }
  set feeds_scan_enable 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SE" && ![string match spare_* [[$iterm getInst] getName]] } {
      set feeds_scan_enable 1
      break
    }
  }
  if { !$feeds_scan_enable || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [inst_center [$driver getInst]] x1 y1
  set distance [expr { abs($x1 - $x) + abs($y1 - $y) }]
  if { $best eq "" || $distance < [lindex $best 0] } {
    set best [list $distance $net]
  }
}
set scan_enable_net [lindex $best 1]
connect $register SE $scan_enable_net

# The chain that the register joins, followed to its scan_out port. Each
# hop searches the buffers and inverters behind a QN breadth first, since
# hold buffers on the scan path share the QN net with functional loads.
proc next_on_chain { net } {
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] && [dict size $seen] < 200 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] } {
        return [list port $chain]
      }
    }
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" && ![dict exists $seen [$next getName]] } {
          lappend pending $next
        }
      }
    }
  }
  utl::error FLW 1047 "no scan input or scan_out port behind [$net getName]"
}

set chain ""
set current $register
for { set step 0 } { $step < 100000 && $chain eq "" } { incr step } {
  lassign [next_on_chain [[$current findITerm QN] getNet]] kind found
  if { $kind eq "port" } {
    set chain $found
  } else {
    set current $found
  }
}
utl::info FLW 1048 "register on chain $chain between [$scan_previous getName] and [$scan_next getName],\
  [format %.1f [to_um $scan_length]] um of scan wiring, SE from [$scan_enable_net getName]"

# Patch nets lose their wiring; the route step draws it anew. The taken
# spares' tie nets are among them, because their pins moved off.
set patch_nets [lsort -unique $patch_nets]
foreach net $patch_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Results
set handle [open $out/patch_nets.txt w]
foreach net $patch_nets {
  puts $handle [$net getName]
}
close $handle

set handle [open $out/spares_taken.txt w]
puts $handle "# Spare cells of release 2.0 taken by ECO 2 (written by eco/drop_seen_edit.tcl)"
puts $handle "# instance master cluster x_um y_um role"
foreach entry $taken {
  lassign $entry inst cluster role
  lassign [inst_center $inst] x y
  puts $handle [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $cluster \
    [to_um $x] [to_um $y] $role]
}
close $handle

set handle [open $out/scan_chains.json w]
puts $handle [format {{"level": "mbist_top", "inserted": [{"chain": %s, "clock": "clk_bist", "instance": "%s", "after": "%s", "before": "%s"}]}} \
  $chain [plain_name [$register getName]] [plain_name [$scan_previous getName]] [plain_name [$scan_next getName]]]
close $handle

utl::info FLW 1049 "[llength $taken] spares taken, [llength $patch_nets] nets to route"
write_db $out/edit.odb
write_def $out/edit.def
write_verilog $out/edit.v
