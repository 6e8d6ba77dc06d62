# Scan chains ordered by clock leaf, once the tree is built
#
# The chains were stitched after global placement, by clock gate and
# location, before any leaf existed (scan_stitch.tcl). A hop between two
# leaves sees the two leaves' skew and takes the full hold margin, while a
# hop within one leaf takes only the base (hold_classes.tcl). Each chain
# keeps its flip-flops, its first leaf and its last flip-flop (which
# scan_stitch.tcl chose so that no chain ends on a synchronizer's first
# stage); the flip-flops of each leaf are brought together in the order in
# which the chain first reached that leaf, each leaf's in their old order.
# Buffers left driving nothing on the old hops are removed.

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]

proc leaf_net { inst } {
  set iterm [$inst findITerm CLK]
  return [expr { $iterm eq "NULL" ? "NULL" : [$iterm getNet] }]
}

# Scan inputs reached from a net, through buffers and inverters
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $current eq "NULL" || [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]] } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# A buffer or inverter left driving nothing on an old hop goes, and so does
# the one before it, up to the flip-flop
proc remove_dangling { net } {
  set removed 0
  while { $net ne "NULL" } {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads || [llength [$net getBTerms]] || $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set total_before 0
set total_after 0
set removed 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock bits
  foreach bit [split $bits ,] {
    set in_net [[$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"] getNet]
    set loads [scan_loads $in_net]
    if { [llength $loads] != 1 } {
      utl::error FLW 1080 "chain $bit: [llength $loads] scan inputs behind its port, not one"
    }
    set first_si [lindex $loads 0]
    set head_net [$first_si getNet]
    set order {}
    set visited [dict create]
    set iterm $first_si
    while { 1 } {
      set inst [$iterm getInst]
      if { [dict exists $visited $inst] } {
        utl::error FLW 1081 "chain $bit loops at [$inst getName]"
      }
      dict set visited $inst 1
      lappend order $inst
      set next [scan_loads [[$inst findITerm QN] getNet]]
      if { [llength $next] > 1 } {
        utl::error FLW 1082 "chain $bit forks after [$inst getName]"
      }
      if { ![llength $next] } {
        break
      }
      set iterm [lindex $next 0]
    }

    # Leaves in the order the chain first reaches them; the last flip-flop
    # stays last
    set last [lindex $order end]
    set leaves {}
    set members [dict create]
    foreach inst [lrange $order 0 end-1] {
      set leaf [leaf_net $inst]
      if { ![dict exists $members $leaf] } {
        lappend leaves $leaf
      }
      dict lappend members $leaf $inst
    }
    set new_order {}
    foreach leaf $leaves {
      lappend new_order {*}[dict get $members $leaf]
    }
    lappend new_order $last

    set before 0
    set after 0
    for { set index 1 } { $index < [llength $order] } { incr index } {
      if { [leaf_net [lindex $order $index]] eq [leaf_net [lindex $order [expr { $index - 1 }]]] } {
        incr before
      }
      if { [leaf_net [lindex $new_order $index]] eq [leaf_net [lindex $new_order [expr { $index - 1 }]]] } {
        incr after
      }
    }
    incr total_before $before
    incr total_after $after

    # Stitching in the new order
    set previous $head_net
    foreach inst $new_order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if { $old ne $previous } {
        $si disconnect
        $si connect $previous
        incr removed [remove_dangling $old]
      }
      set previous [[$inst findITerm QN] getNet]
    }
    utl::info FLW 1083 [format "chain %s: %d flip-flops on %d leaves, hops within one leaf %d before, %d after" \
      $bit [llength $order] [llength $leaves] $before $after]
  }
}
utl::info FLW 1084 "scan chains by leaf: $total_before hops within one leaf before, $total_after after,\
  $removed buffers of old hops removed"
