# Before global routing: repeaters on high-fanout selects, drive on long
# runs, hold margin for coupling, and spacing rules on coupled nets

source [file join [file dirname [info script]] coupling_util.tcl]
set scripts [file dirname [info script]]
# Scan hops within one leaf stay out of the hold repairs at the full margin
# until the end of the stage (hold_classes.tcl, global_route_post.tcl)
source [file join $scripts hold_classes.tcl]
hold_class_exclude
if { [coupling_env SELECT_REPEATER_ENDPOINTS {}] ne "" } {
  source [file join $scripts select_repeater.tcl]
}
if { [coupling_env COUPLING_DRIVE_PATH_LENGTH {}] ne "" } {
  source [file join $scripts coupling_drive.tcl]
}
if { [coupling_env COUPLING_HOLD_PORTS {}] ne "" || [coupling_env COUPLING_HOLD_SINKS {}] ne "" } {
  source [file join $scripts coupling_hold.tcl]
}
source [file join $scripts coupling_ndr.tcl]
