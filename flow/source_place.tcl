# Registers placed by their sources, before the timing-driven global
# placement (PRE_GLOBAL_PLACE_TCL of a level)
#
# A register whose name matches SOURCE_PLACE_PATTERN and whose data input a
# hardened block's output pin drives, directly or through a few gates
# (SOURCE_PLACE_DEPTH), goes just outside the block's edge at that pin, with
# the gates beside it, and stays there through global placement (FIRM), so
# that the placement's timing-driven buffering sees a short net there.
# global_place_post.tcl releases them, and detailed placement makes the
# spots legal. The long run from the block then starts at that register and
# is register to register. Any matching register
# without such a source stops the flow, and so does a pattern that matches
# nothing.

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set ::source_place_core [$block getCoreArea]
set ::source_place_offset [to_dbu $::env(SOURCE_PLACE_OFFSET)]

# The block output pin in the fan-in of a register's data input, through
# at most SOURCE_PLACE_DEPTH gates (buffers that placement or repair added,
# a reset gate), with the gates on the way
proc data_source { inst } {
  set data [$inst findITerm D]
  if { $data eq "NULL" || [$data getNet] eq "NULL" } {
    return {}
  }
  set frontier [list [list [$data getNet] {}]]
  for { set depth 0 } { $depth <= $::env(SOURCE_PLACE_DEPTH) } { incr depth } {
    set next {}
    foreach entry $frontier {
      lassign $entry net gates
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if { [$master isBlock] } {
          return [list $driver $gates]
        }
        if { [$master isSequential] } {
          continue
        }
        foreach input [$driver_inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [list [$input getNet] [concat $gates [list $driver_inst]]]
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# A spot just outside the block's edge nearest the pin, inside the core
proc outside_spot { pin inst } {
  set core $::source_place_core
  set offset $::source_place_offset
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  if { !$found } {
    set pin_box [$pin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set distances [list \
    [list south [expr { $y - [$box yMin] }]] [list north [expr { [$box yMax] - $y }]] \
    [list west [expr { $x - [$box xMin] }]] [list east [expr { [$box xMax] - $x }]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  switch -- $side {
    south { set y [expr { [$box yMin] - $offset - $height }] }
    north { set y [expr { [$box yMax] + $offset }] }
    west { set x [expr { [$box xMin] - $offset - $width }] }
    east { set x [expr { [$box xMax] + $offset }] }
  }
  set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $height)) }]
  return [list $x $y]
}

set moved 0
set gates 0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp $::env(SOURCE_PLACE_PATTERN) $name] || ![[$inst getMaster] isSequential] } {
    continue
  }
  incr matched
  set source [data_source $inst]
  if { ![llength $source] } {
    set drivers {}
    set data [$inst findITerm D]
    if { $data ne "NULL" && [$data getNet] ne "NULL" } {
      foreach driver [[$data getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          lappend drivers "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
        }
      }
    }
    utl::error FLW 1060 "$name matches SOURCE_PLACE_PATTERN, but no block output drives its data input\
      within $::env(SOURCE_PLACE_DEPTH) gates; its driver: $drivers"
  }
  lassign $source pin path_gates
  lassign [outside_spot $pin $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr moved
  foreach gate $path_gates {
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    incr gates
  }
}
if { !$matched } {
  utl::error FLW 1061 "no register matches SOURCE_PLACE_PATTERN $::env(SOURCE_PLACE_PATTERN)"
}
utl::info FLW 1062 "$moved registers and $gates gates placed by their sources outside the blocks"
