# Top signal wires over and beside the hardened tiles, from the routed DEFs (run in openroad)

# Inputs
foreach name { EXPOSURE_LEFS EXPOSURE_TOP_DEF EXPOSURE_TILE_DEF } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    utl::error FLW 961 "$name is not set"
  }
}
foreach file [concat $::env(EXPOSURE_LEFS) $::env(EXPOSURE_TOP_DEF) $::env(EXPOSURE_TILE_DEF)] {
  if { ![file readable $file] } {
    utl::error FLW 962 "no file $file"
  }
}

foreach lef $::env(EXPOSURE_LEFS) {
  read_lef $lef
}
read_def $::env(EXPOSURE_TOP_DEF)
set top [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$top getDefUnits]

# The routed tile is read as a chip of its own beside the top, and its
# wires are placed by each tile instance.
odb::dbChip_create [ord::get_db] $tech routed_tile
read_def -chip routed_tile $::env(EXPOSURE_TILE_DEF)
set tile_block [[[ord::get_db] findChip routed_tile] getBlock]
set tile_master [$tile_block getName]

set tiles {}
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] eq $tile_master && [[$inst getMaster] isBlock] } {
    lappend tiles $inst
  }
}
if { ![llength $tiles] } {
  utl::error FLW 963 "no instance of $tile_master in $::env(EXPOSURE_TOP_DEF)"
}

# Layers
# The window around a tile shape is two pitches of the top wire's layer.
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    set name [$layer getName]
    lappend routing_layers $name
    set level($name) [$layer getRoutingLevel]
    set direction($name) [expr { [$layer getDirection] eq "VERTICAL" ? "v" : "h" }]
    set window($name) [expr { 2 * [$layer getPitch] }]
  }
}

proc shape_direction { layer_name xlo ylo xhi yhi } {
  set dx [expr { $xhi - $xlo }]
  set dy [expr { $yhi - $ylo }]
  if { $dx == $dy } {
    return $::direction($layer_name)
  }
  return [expr { $dx > $dy ? "h" : "v" }]
}

# Wire segments of the signal nets of a block, as {net layer xlo ylo xhi yhi}
proc signal_segments { block } {
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set net_name [$net getName]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        lappend segments [list $net_name [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# A box of the tile in top coordinates, by the instance's orientation and origin
proc place_box { orient origin_x origin_y xlo ylo xhi yhi } {
  set corners {}
  foreach { x y } [list $xlo $ylo $xhi $yhi] {
    switch $orient {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr { -$y }] $x }
      R180 { lappend corners [expr { -$x }] [expr { -$y }] }
      R270 { lappend corners $y [expr { -$x }] }
      MY { lappend corners [expr { -$x }] $y }
      MX { lappend corners $x [expr { -$y }] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr { -$y }] [expr { -$x }] }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr { min($x1, $x2) + $origin_x }] [expr { min($y1, $y2) + $origin_y }] \
    [expr { max($x1, $x2) + $origin_x }] [expr { max($y1, $y2) + $origin_y }]]
}

# Gap between two boxes across a direction, and their overlap along it
proc gap_across { dir a b } {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  if { $dir eq "v" } {
    return [expr { max($bxlo - $axhi, $axlo - $bxhi, 0) }]
  }
  return [expr { max($bylo - $ayhi, $aylo - $byhi, 0) }]
}

proc overlap_along { dir a b } {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  if { $dir eq "v" } {
    return [expr { min($ayhi, $byhi) - max($aylo, $bylo) }]
  }
  return [expr { min($axhi, $bxhi) - max($axlo, $bxlo) }]
}

# Top segments near the tiles
# Segments that come within their window of a tile outline are kept and
# filed, widened by their window, in square bins, so a tile shape is
# compared only with the top segments of the bins that it touches.
set outlines {}
foreach inst $tiles {
  set box [$inst getBBox]
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set bin_size [expr { 2 * $dbu }]
set top_segments [signal_segments $top]
if { ![llength $top_segments] } {
  utl::error FLW 964 "$::env(EXPOSURE_TOP_DEF) has no routed signal wires"
}
set near {}
foreach segment $top_segments {
  lassign $segment net layer xlo ylo xhi yhi
  set margin $window($layer)
  foreach outline $outlines {
    lassign $outline txlo tylo txhi tyhi
    if { $xhi + $margin >= $txlo && $xlo - $margin <= $txhi && $yhi + $margin >= $tylo && $ylo - $margin <= $tyhi } {
      lappend near $segment
      break
    }
  }
}

set bins [dict create]
set index 0
foreach segment $near {
  lassign $segment net layer xlo ylo xhi yhi
  set margin $window($layer)
  for { set bx [expr { ($xlo - $margin) / $bin_size }] } { $bx <= ($xhi + $margin) / $bin_size } { incr bx } {
    for { set by [expr { ($ylo - $margin) / $bin_size }] } { $by <= ($yhi + $margin) / $bin_size } { incr by } {
      dict lappend bins "$bx,$by" $index
    }
  }
  incr index
}

proc near_segments { xlo ylo xhi yhi } {
  set found [dict create]
  for { set bx [expr { $xlo / $::bin_size }] } { $bx <= $xhi / $::bin_size } { incr bx } {
    for { set by [expr { $ylo / $::bin_size }] } { $by <= $yhi / $::bin_size } { incr by } {
      if { [dict exists $::bins "$bx,$by"] } {
        foreach index [dict get $::bins "$bx,$by"] {
          dict set found $index 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Tile pins
# Each pin shape in top coordinates, with the top net that it joins. A tile
# wire that belongs to such a pin is that top net's own wire.
set pin_list {}
set joined [dict create]
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set use [expr { [$mterm getSigType] in { POWER GROUND } ? "supply" : "signal" }]
    set own_net [expr { [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName] }]
    set bterm [$tile_block findBTerm [$mterm getName]]
    if { $use eq "signal" && $own_net ne "" && $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      dict set joined "[$inst getName]/[[$bterm getNet] getName]" $own_net
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      lappend pin_list [list "[$inst getName]/[$mterm getName]" $use $own_net [$pin_layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

proc inside { inner outer } {
  lassign $inner ixlo iylo ixhi iyhi
  lassign $outer oxlo oylo oxhi oyhi
  return [expr { $ixlo >= $oxlo && $iylo >= $oylo && $ixhi <= $oxhi && $iyhi <= $oyhi }]
}

# Wiring over the tile outlines
# The ends of the top wires that land on their own pins are left out.
set landings [dict create]
foreach pin $pin_list {
  lassign $pin pin_name use own_net pin_layer
  dict lappend landings "$own_net $pin_layer" [lrange $pin 4 end]
}
foreach layer $routing_layers {
  set over_nets($layer) [dict create]
  set over_length($layer) 0
}
foreach segment $near {
  lassign $segment net layer xlo ylo xhi yhi
  foreach outline $outlines {
    lassign $outline txlo tylo txhi tyhi
    set clipped [list [expr { max($xlo, $txlo) }] [expr { max($ylo, $tylo) }] \
      [expr { min($xhi, $txhi) }] [expr { min($yhi, $tyhi) }]]
    lassign $clipped cxlo cylo cxhi cyhi
    if { $cxhi <= $cxlo || $cyhi <= $cylo } {
      continue
    }
    set landing 0
    if { [dict exists $landings "$net $layer"] } {
      foreach pin_box [dict get $landings "$net $layer"] {
        if { [inside $clipped $pin_box] } {
          set landing 1
        }
      }
    }
    if { !$landing } {
      dict set over_nets($layer) $net 1
      set over_length($layer) [expr { $over_length($layer) + max($cxhi - $cxlo, $cyhi - $cylo) }]
    }
  }
}

# Top wires beside the tile pins
# Top segments of other nets within the window of a pin shape, on the pin's
# layer or next to it. A run counts only where the segment and the pin
# shape lie in the same direction.
foreach layer $routing_layers {
  foreach use { signal supply } {
    set pin_nets($use,$layer) [dict create]
    set pin_run($use,$layer) {0 - -}
  }
}
foreach pin $pin_list {
  lassign $pin pin_name use own_net pin_layer
  set pin_box [lrange $pin 4 end]
  set pin_dir [shape_direction $pin_layer {*}$pin_box]
  foreach index [near_segments {*}$pin_box] {
    lassign [lindex $near $index] net layer xlo ylo xhi yhi
    if { $net eq $own_net || abs($level($layer) - $level($pin_layer)) > 1 } {
      continue
    }
    set box [list $xlo $ylo $xhi $yhi]
    set dir [shape_direction $layer {*}$box]
    if { [gap_across v $box $pin_box] > $window($layer) || [gap_across h $box $pin_box] > $window($layer) } {
      continue
    }
    dict set pin_nets($use,$layer) $net 1
    set along [overlap_along $dir $box $pin_box]
    if { $dir eq $pin_dir && $along > [lindex $pin_run($use,$layer) 0] } {
      set pin_run($use,$layer) [list $along $net $pin_name]
    }
  }
}

# Tile wires below and beside the top segments
# Tile segments on the top segment's layer or up to two below it, in the
# same direction and within the window across it, give parallel runs.
# Tile segments on the layer just below that cross a top segment are
# counted as crossings.
set tile_segments [signal_segments $tile_block]
if { ![llength $tile_segments] } {
  utl::error FLW 965 "$::env(EXPOSURE_TILE_DEF) has no routed signal wires"
}
foreach layer $routing_layers {
  set run_total($layer) 0
  set run_nets($layer) [dict create]
  set crossings($layer) 0
  set crossing_area($layer) 0
  foreach offset { 0 1 2 } {
    set longest_run($layer,$offset) {0 - - -}
  }
}
foreach inst $tiles {
  set orient [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  foreach segment $tile_segments {
    lassign $segment tile_net tile_layer txlo tylo txhi tyhi
    set tile_box [place_box $orient $origin_x $origin_y $txlo $tylo $txhi $tyhi]
    lassign $tile_box bxlo bylo bxhi byhi
    set tile_dir [shape_direction $tile_layer {*}$tile_box]
    set own_net [expr { [dict exists $joined "[$inst getName]/$tile_net"] \
      ? [dict get $joined "[$inst getName]/$tile_net"] : "" }]
    foreach index [near_segments {*}$tile_box] {
      lassign [lindex $near $index] net layer xlo ylo xhi yhi
      set offset [expr { $level($layer) - $level($tile_layer) }]
      if { $offset < 0 || $offset > 2 || $net eq $own_net } {
        continue
      }
      set box [list $xlo $ylo $xhi $yhi]
      set dir [shape_direction $layer {*}$box]
      if { $dir ne $tile_dir } {
        if { $offset == 1 && [gap_across v $box $tile_box] == 0 && [gap_across h $box $tile_box] == 0 } {
          incr crossings($layer)
          set crossing_area($layer) [expr { $crossing_area($layer) \
            + double(min($xhi, $bxhi) - max($xlo, $bxlo)) * (min($yhi, $byhi) - max($ylo, $bylo)) }]
        }
        continue
      }
      set along [overlap_along $dir $box $tile_box]
      if { $along <= 0 || [gap_across $dir $box $tile_box] > $window($layer) } {
        continue
      }
      set run_total($layer) [expr { $run_total($layer) + $along }]
      dict set run_nets($layer) $net 1
      if { $along > [lindex $longest_run($layer,$offset) 0] } {
        set longest_run($layer,$offset) [list $along $net "[$inst getName]/$tile_net" $tile_layer]
      }
    }
  }
}

# Report
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

set all_over [dict create]
set all_pins [dict create]
foreach layer $routing_layers {
  set all_over [dict merge $all_over $over_nets($layer)]
  set all_pins [dict merge $all_pins $pin_nets(signal,$layer)]
}
puts "tile exposure of $::env(EXPOSURE_TOP_DEF) over $::env(EXPOSURE_TILE_DEF), written by tile_exposure.tcl"
puts "tiles: [llength $tiles] instances of $tile_master, [llength $pin_list] pin shapes,\
  [llength $tile_segments] wire segments each, [llength [lsort -unique [dict values $joined]]] top nets joined"
puts "top: [llength $top_segments] wire segments, [llength $near] of them within the window of a tile"
puts ""
puts [format "%-6s %6s %9s %11s %8s %11s %8s %9s %9s %9s %10s %10s" layer window nets_over \
  length_over pin_nets pin_run_max supply_nets crossings cross_um2 run_nets run_total_um run_max_um]
set top_levels [lmap segment $top_segments { set level([lindex $segment 1]) }]
set highest [tcl::mathfunc::max {*}$top_levels]
foreach layer $routing_layers {
  if { $level($layer) > $highest } {
    continue
  }
  set run_max 0
  foreach offset { 0 1 2 } {
    set run_max [expr { max($run_max, [lindex $longest_run($layer,$offset) 0]) }]
  }
  puts [format "%-6s %6s %9d %11s %8d %11s %8d %9d %9.4f %9d %10s %10s" $layer [um $window($layer)] \
    [dict size $over_nets($layer)] [um $over_length($layer)] [dict size $pin_nets(signal,$layer)] \
    [um [lindex $pin_run(signal,$layer) 0]] [dict size $pin_nets(supply,$layer)] $crossings($layer) \
    [expr { $crossing_area($layer) / double($dbu) / $dbu }] [dict size $run_nets($layer)] \
    [um $run_total($layer)] [um $run_max]]
}
puts ""
foreach layer $routing_layers {
  lassign $pin_run(signal,$layer) length net pin
  if { $length > 0 } {
    puts "longest run with a pin on $layer: [um $length] um, $net beside $pin"
  }
  foreach offset { 0 1 2 } {
    lassign $longest_run($layer,$offset) length net tile_net tile_layer
    if { $length > 0 } {
      puts "longest run with a tile wire on $layer: [um $length] um, $net over $tile_net on $tile_layer"
    }
  }
}
utl::info FLW 966 "[dict size $all_over] top nets over the tiles, [dict size $all_pins] beside their signal pins"

# Limit
if { [info exists ::env(EXPOSURE_MAX_NETS_OVER)] && [dict size $all_over] > $::env(EXPOSURE_MAX_NETS_OVER) } {
  utl::error FLW 968 "[dict size $all_over] top nets run over the tiles, more than\
    EXPOSURE_MAX_NETS_OVER ($::env(EXPOSURE_MAX_NETS_OVER))"
}
