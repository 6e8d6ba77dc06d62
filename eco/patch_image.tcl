# Picture of ECO 1's region of the top, with the patch's cells and nets
# highlighted (run in openroad)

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
select -type Inst -name eco1_* -highlight 1

# Only the highlighted patch shows over the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -area {120 60 280 115} -width 1200 $::env(IMAGE_PNG)
