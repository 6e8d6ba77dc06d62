# Picture of a placed level, for the documents (run in openroad)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The power grid would cover the cells, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    $net destroySWires
  }
}
save_image -width 1200 $::env(IMAGE_PNG)
