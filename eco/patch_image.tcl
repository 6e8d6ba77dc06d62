# Picture of ECO 2's region of the top, with the taken spares and the
# patch's nets highlighted (run in openroad)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    $net destroySWires
  }
}

set handle [open $::env(IMAGE_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  select -type Net -name $name -highlight 0
}
set handle [open $::env(IMAGE_CELLS)]
foreach line [split [read $handle] \n] {
  if { $line ne "" && [string index $line 0] ne "#" } {
    select -type Inst -name [lindex $line 0] -highlight 1
  }
}
close $handle

# Only the highlighted patch shows over the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -area {325 45 405 95} -width 1200 $::env(IMAGE_PNG)
