# Top power grid

source [file join [file dirname [info script]] .. util.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Lower grid (rails, M5, M6) where the south band has rows, M7 and M8 over
# the whole die, and M9 in bundles under the bump columns at x = 25, 75, ...
# um, VDD and VSS alternating. pdngen's default via arrays above M6 break
# the deck's cut spacing, so M6 to M7 and M8 to M9 get explicit cut
# pitches.
# M8 and M9 carry no signals, and the deck allows straps of 2 um at most on
# both. M8 has a 2 um strap of each net every 6.2 um, the least pitch at
# which wide straps keep their 1.1 um spacing. Each bump column has a
# bundle of eleven 2 um M9 straps 4.2 um apart, the closest that pdngen
# places them, which fills most of the 50 um between columns. The five
# middle ones lie under the 20 um pad. With two M9 straps a column and
# 1.6 um M8 straps the top dropped 2.26% (signoff_top_2).
set bump_pitch $::env(BUMP_PITCH)
set m9_width 2.0
set m9_straps 11
set m9_strap_pitch 4.2
set core_left [to_um [[[ord::get_db_block] getCoreArea] xMin]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.1 -pitch 6.2 -offset 2.0
foreach { net column } [list VDD [expr { 1.5 * $bump_pitch }] VSS [expr { 0.5 * $bump_pitch }]] {
  for { set strap 0 } { $strap < $m9_straps } { incr strap } {
    set shift [expr { ($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch }]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr { 2 * $bump_pitch }] \
      -offset [expr { $column - $core_left + $shift }] -nets $net
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The top's M7 straps land on each tile's M6 supply pins, twice as dense as
# over the south band, with a VDD and VSS pair astride the tile's centre.
# Sign-off's drop analysis draws a tile's current at its centre on each of
# its M6 pins. With the band's pitch the nearest via stood 2.7 um from that
# point, and the thin M6 pins alone then took over a third of the drop.
set tile_width [to_um [[[ord::get_db] findMaster [lindex $::env(PARTITION_MASTERS) 0]] getWidth]]
set tile_strap_pitch 2.7
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $::env(PARTITION_MASTERS) \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.352 -pitch $tile_strap_pitch \
  -offset [expr { fmod($tile_width / 2.0 - 0.448, $tile_strap_pitch) }]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# Capture SRAMs
set sram_masters {}
foreach inst [block_macros] {
  set name [[$inst getMaster] getName]
  if { [lsearch -exact $::env(PARTITION_MASTERS) $name] < 0 } {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
