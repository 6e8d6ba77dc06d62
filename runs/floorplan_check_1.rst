floorplan_check_1: the floorplan check on a bad tile
====================================================

The floorplan check was run on ``tests/cases/floorplan_tile_bad.def`` with the synthesized
area in ``tests/cases/floorplan_tile_bad_area.rpt`` (``make floorplan-check-case``). The case
holds four SRAMs without supply connections, one turned R90, one below the north edge and
one past the core's east edge, a record pin on the north edge, a supply pin on M7, a core
too small for the area, and no scan chain.

::

  FAIL utilization                  76.1% of the core (synthesized 9000 um2 in 137.8 x 85.9 um)
  FAIL pin_side                     1 off the south edge rec_valid:north
  FAIL macro_orientation            R0 or MY only; wrong: u_collar_1.u_sram.u_macro:R270
  FAIL srams_on_edge                north edge; off it: u_collar_0.u_sram.u_macro u_collar_1.u_sram.u_macro
  FAIL macros_legal                 fixed, inside the core, apart; not: u_collar_3.u_sram.u_macro
  FAIL hold_buffer_room             5 buffers an input within 8.0 um; short: ...
  FAIL scan_chains                  4 chains; broken: {0: 0 successors after 0 flip-flops ()} ...
  FAIL chain_balance                lengths by clock:
  FAIL supply_connected             8 supply pins open u_collar_0.u_sram.u_macro/VSS ...
  FAIL supply_pin_layer             supply pins on M7
  10 of the targets missed

The check ended with exit code 1, as it should. Three targets passed that a reader might
expect to fail: ``link_in_middle`` judges the one record pin that the case has,
``scan_coverage`` passes with no scan flip-flop at all, which ``scan_chains`` catches, and
``scan_enable_tree`` passes on an enable that drives nothing.

The two targets ``macros_legal`` and ``supply_connected`` were added after a first run of
the check and found two faults in the real tile at once: place_macro had rounded the SRAMs
12 nm past the core's top edge, and the four ``scan_out`` buffers that the scan stitch
makes had open supply pins. ``flow/util.tcl`` now rounds those macros down onto the M4
tracks, and the stitch ends with ``global_connect``. Both levels then passed all targets
again (19 for the tile, 22 for the top).
