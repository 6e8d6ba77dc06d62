# Hold from the coupling ports into hardened blocks
#
# coupling_hold.tcl gives the paths from COUPLING_HOLD_PORTS their margin
# through the capturing clock pins, which for a block's input would reach
# every input of the block, and the repairs after it work to
# HOLD_SLACK_MARGIN alone. A scan input that runs straight into a tile's
# scan input then kept about 12 ps at 1x and missed the split reading by 5.5
# to 7.0 ps in two trials of 3.1. Here, after the last repair at global
# route, each such path gets buffers at the block's pin until it keeps
# HOLD_SLACK_MARGIN + COUPLING_HOLD_MARGIN, on the global route's
# estimates. The buffers are named port_hold_<n>, and the hold count takes
# them with the repair's own.

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] coupling_util.tcl]

set margin [expr { $::env(HOLD_SLACK_MARGIN) + $::env(COUPLING_HOLD_MARGIN) }]
set buffer_cell $::env(PORT_HOLD_BUFFER)
set ports [get_ports [coupling_env COUPLING_HOLD_PORTS {}]]
if { ![llength $ports] } {
  utl::error FLW 1100 "no port matches COUPLING_HOLD_PORTS"
}

proc port_hold_slack { port pin } {
  set path [lindex [find_timing_paths -from $port -to $pin -path_delay min] 0]
  if { $path eq "" } {
    return 1e9
  }
  return [get_property $path slack]
}

set inserted 0
set pins 0
set worst_before 1e9
set worst_after 1e9
foreach port $ports {
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if { [catch { sta::sta_to_db_pin $end } iterm] || $iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    incr pins
    set slack [get_property $path slack]
    set worst_before [expr { min($worst_before, $slack) }]
    lassign [$iterm getAvgXY] found x y
    set count 0
    while { $slack < $margin && $count < 8 } {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $end] -location [list [to_um $x] [to_um $y]] \
        -buffer_name port_hold_$inserted -net_name port_hold_net_$inserted
      incr count
      incr inserted
      estimate_parasitics -global_routing
      set slack [port_hold_slack $port $end]
    }
    if { $slack < $margin } {
      utl::warn FLW 1101 [format "%s to %s keeps %.1f ps of hold after 8 buffers" [get_full_name $port] \
        [get_full_name $end] $slack]
    }
    set worst_after [expr { min($worst_after, $slack) }]
  }
}
detailed_placement
utl::info FLW 1102 [format "hold from the coupling ports into blocks: %d pins, %d buffers, worst %.1f ps before,\
  %.1f after, aimed at %s" $pins $inserted $worst_before $worst_after $margin]
