# A buffer at every input port that lost its own, and the port nets held

# The placement's repair can take a port's input buffer away and hang its
# loads on the port net (rst_bist_n at the top at 833 ps), which sign-off's
# electrical check fails. Each input port other than a clock gets a buffer
# of its own again where its net drives anything but one buffer, and every
# such port net is then held, so that no later repair hangs loads on it.
set block [ord::get_db_block]
set added 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { ![llength $loads] } {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if { [llength $loads] == 1 && [string match BUF* [$first_master getName]] } {
    $net setDoNotTouch 1
    continue
  }
  set box [$bterm getBBox]
  set location [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
    -location $location -buffer_name port_buffer -net_name port_buffer
  $net setDoNotTouch 1
  incr added
}
utl::info FLW 1044 "$added input ports buffered again"
