# Routing blockages over the tiles, between the straps of the power grid

source [file join [file dirname [info script]] .. util.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Each tile's own obstructions already close the layers that it routes
# itself. Every routing layer above those, up to the top's highest, is
# closed here between the grid's straps. This runs after the grid is
# built, so the grid builder never sees the blockages.
set count 0
foreach inst [block_macros] {
  set master [$inst getMaster]
  if { [lsearch -exact $::env(PARTITION_MASTERS) [$master getName]] < 0 } {
    continue
  }
  set closed {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
      lappend closed [$layer getRoutingLevel]
    }
  }
  set tile_level [tcl::mathfunc::max 0 {*}$closed]
  set outline [$inst getBBox]
  set xlo [$outline xMin]
  set ylo [$outline yMin]
  set xhi [$outline xMax]
  set yhi [$outline yMax]

  for { set level [expr { $tile_level + 1 }] } { $level <= $top_level } { incr level } {
    set layer [$tech findRoutingLayer $level]
    set vertical [expr { [$layer getDirection] eq "VERTICAL" }]

    # Straps and via pads of the supply nets on this layer, across the tile
    set spans {}
    foreach net [$block getNets] {
      if { [$net getSigType] ni { POWER GROUND } } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] } {
            set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
            if { $layer ni [list [$via getTopLayer] [$via getBottomLayer]] } {
              continue
            }
          } elseif { [$box getTechLayer] ne $layer } {
            continue
          }
          if { [$box xMax] <= $xlo || [$box xMin] >= $xhi || [$box yMax] <= $ylo || [$box yMin] >= $yhi } {
            continue
          }
          if { $vertical } {
            lappend spans [list [expr { max([$box xMin], $xlo) }] [expr { min([$box xMax], $xhi) }]]
          } else {
            lappend spans [list [expr { max([$box yMin], $ylo) }] [expr { min([$box yMax], $yhi) }]]
          }
        }
      }
    }

    # Blockages in the gaps between the straps
    set start [expr { $vertical ? $xlo : $ylo }]
    set end [expr { $vertical ? $xhi : $yhi }]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_lo span_hi
      if { $span_lo > $start } {
        if { $vertical } {
          odb::dbObstruction_create $block $layer $start $ylo $span_lo $yhi
        } else {
          odb::dbObstruction_create $block $layer $xlo $start $xhi $span_lo
        }
        incr count
      }
      set start [expr { max($start, $span_hi) }]
    }
    if { $start < $end } {
      if { $vertical } {
        odb::dbObstruction_create $block $layer $start $ylo $end $yhi
      } else {
        odb::dbObstruction_create $block $layer $xlo $start $xhi $end
      }
      incr count
    }
  }
}
utl::info FLW 967 "$count routing blockages over the tiles, between the supply straps"
