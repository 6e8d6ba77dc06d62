# Top pins, on the south edge from the south-west corner

source [file join [file dirname [info script]] .. util.tcl]

set pin_layer M3
set corner_offset 4.0
set pitch_tracks 16

# Clock at the corner, then resets, host link and test ports. Every port
# must be in the list, so a new port stops the floorplan here.
set ports [port_bits {
  clk_bist rst_bist_n clk_host rst_host_n
  host_in_valid host_in_data host_in_ready host_out_valid host_out_data host_out_ready
  test_mode scan_en scan_in scan_out
}]
check_all_ports_placed $ports

set block [ord::get_db_block]
set die [$block getDieArea]
set y_min [to_um [$die yMin]]
set pitch [expr { $pitch_tracks * [layer_track_pitch $pin_layer x] }]
set x [expr { [to_um [$die xMin]] + $corner_offset }]
foreach port $ports {
  place_pin -pin_name $port -layer $pin_layer -location [list [snap_to_track $pin_layer x $x] $y_min] \
    -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
utl::info FLW 905 "placed [llength $ports] pins on $pin_layer from x = $corner_offset um,\
  [format %.3f $pitch] um apart"
