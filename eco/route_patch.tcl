# Scratch routing of the ECO's nets
# The router would otherwise move wires beside the changed nets, clock
# trunks among them, to make way. Here every other net is made special
# and its wiring near the patch becomes fixed special wiring, so only the
# patch's nets can be routed. This database is thrown away: its DEF gives
# the patch's wiring, which is spliced into the edited design.

source [file join [file dirname [info script]] .. flow util.tcl]

read_db $::env(ECO_OUT)/edit.odb
set block [ord::get_db_block]

set patch_names {}
set handle [open $::env(ECO_OUT)/patch_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set patch_names $name 1
}
close $handle

# Window around the patch's pins
set margin [to_dbu $::env(ECO_ROUTE_MARGIN)]
set window_x_low ""
dict for {name flag} $patch_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if { $window_x_low eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] window_x_low window_y_low \
        window_x_high window_y_high
    }
    set window_x_low [expr { min($window_x_low, [$box xMin]) }]
    set window_y_low [expr { min($window_y_low, [$box yMin]) }]
    set window_x_high [expr { max($window_x_high, [$box xMax]) }]
    set window_y_high [expr { max($window_y_high, [$box yMax]) }]
  }
}
set window_x_low [expr { $window_x_low - $margin }]
set window_y_low [expr { $window_y_low - $margin }]
set window_x_high [expr { $window_x_high + $margin }]
set window_y_high [expr { $window_y_high + $margin }]
utl::info FLW 1050 [format "patch window (%.1f, %.1f) to (%.1f, %.1f)" [to_um $window_x_low] \
  [to_um $window_y_low] [to_um $window_x_high] [to_um $window_y_high]]

proc in_window { x_low y_low x_high y_high } {
  return [expr { $x_high >= $::window_x_low && $x_low <= $::window_x_high \
    && $y_high >= $::window_y_low && $y_low <= $::window_y_high }]
}

# Held nets
# Wiring that reaches into the window is copied shape by shape into
# special wiring; wiring wholly outside it is only dropped here.
set shape [odb::dbShape]
set shapes_iterator [odb::dbWireShapeItr]
set held_nets 0
set copied_nets 0
set copied_shapes 0
foreach net [$block getNets] {
  if { [dict exists $patch_names [$net getName]] || [$net isSpecial] } {
    continue
  }
  incr held_nets
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set box [$wire getBBox]
    if { [in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      set special_wire [odb::dbSWire_create $net ROUTED]
      $shapes_iterator begin $wire
      while { [$shapes_iterator next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $special_wire $via [expr { [$shape xMin] - [$via_box xMin] }] \
            [expr { [$shape yMin] - [$via_box yMin] }] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr copied_shapes
      }
      incr copied_nets
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
utl::info FLW 1051 "$held_nets nets held, $copied_nets of them copied as $copied_shapes special shapes"

# Route the patch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -guide_file $::env(ECO_OUT)/route.guide
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_OUT)/route_drc.rpt -no_timing -verbose 1

# The patch must lie in the window, where its neighbours were seen.
set outside 0
set layers_used {}
dict for {name flag} $patch_names {
  set wire [[$block findNet $name] getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 1052 "$name has no wiring after routing"
  }
  $shapes_iterator begin $wire
  while { [$shapes_iterator next $shape] } {
    if { ![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
      incr outside
    }
    if { ![$shape isVia] } {
      dict incr layers_used [[$shape getTechLayer] getName]
    }
  }
}
if { $outside } {
  utl::error FLW 1053 "$outside shapes of the patch lie outside the window"
}
utl::info FLW 1054 "patch wiring shapes by layer: $layers_used"
write_def $::env(ECO_OUT)/route.def
