# Tile pins, all on the south edge

source [file join [file dirname [info script]] .. util.tcl]

set pin_layer M3
set edge_margin 2.0

# Order west to east
# The record link is centred on the edge with the clock in its middle.
# Every port must be in a group, so a new port stops the floorplan here.
set west_ports [port_bits {cfg_rdata cfg_rvalid cfg_valid cfg_write cfg_addr cfg_wdata}]
set record_bits [port_bits rec_data]
set half [expr { [llength $record_bits] / 2 }]
set link_ports [concat [port_bits rec_valid] [lrange $record_bits 0 [expr { $half - 1 }]] \
  [port_bits clk_bist] [lrange $record_bits $half end] [port_bits rec_ready]]
set east_ports [port_bits {tile_busy tile_id rst_bist_n test_mode scan_en scan_in scan_out}]
check_all_ports_placed [concat $west_ports $link_ports $east_ports]

# Pitch, in whole tracks, set by the longer side group
set block [ord::get_db_block]
set die [$block getDieArea]
set x_min [to_um [$die xMin]]
set x_max [to_um [$die xMax]]
set y_min [to_um [$die yMin]]
set x_mid [expr { ($x_min + $x_max) / 2.0 }]
set side_count [expr { max([llength $west_ports], [llength $east_ports]) + [llength $link_ports] / 2.0 }]
set track [layer_track_pitch $pin_layer x]
set pitch [expr { $track * floor(($x_mid - $x_min - $edge_margin) / $side_count / $track) }]
if { $pitch < 2 * $track } {
  utl::error FLW 904 "south edge too short for [llength [concat $west_ports $link_ports $east_ports]] pins"
}

# Placement
set x [expr { $x_mid - $pitch * ([llength $link_ports] - 1) / 2.0 }]
set x [expr { $x - $pitch * [llength $west_ports] }]
foreach port [concat $west_ports $link_ports $east_ports] {
  place_pin -pin_name $port -layer $pin_layer -location [list [snap_to_track $pin_layer x $x] $y_min] \
    -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
utl::info FLW 901 "placed [llength [concat $west_ports $link_ports $east_ports]] pins on $pin_layer,\
  [format %.3f $pitch] um apart"
