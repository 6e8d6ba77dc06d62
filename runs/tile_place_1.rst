tile_place_1: first full-size tile placement
============================================

The tile's RTL went through synthesis, the floorplan (pins, SRAMs, grid, scan swap), global
placement with the scan stitch, and detailed placement (``make tile-place``).

Synthesis gave 14,548 cells, 6,236 of them registers, and 4,737 um2 with the SRAMs. The
floorplan sized the core to 54% of that at 1.6 to 1, which came to 119.1 x 74.3 um, smaller
than the 140 x 88 um that the plan's estimate of 26,000 cells gave. The two collar columns
are 28.9 um wide.

All 6,236 flip-flops became ``SDFHx*`` and form four chains of 1,559 each. The old scan
enable buffering (340 cells) was taken apart and rebuilt as 256 leaf buffers, 16 above them
and one at the port, none driving more than 24 pins.

::

  [INFO GPL-1019] Final overflow: 0.0983
  setup_ws_slow_ps    88.3  (global placement)    78.1  (detailed placement)
  hold_ws_fast_ps    -18.1                        -14.1
  slvt_share_pct       1.7                          1.6

The worst setup paths end on the 32-bit operation counters of the generators
(``g_generator[2].u_generator.operation_count[31]``, +88 ps). Nothing in the tile is far off,
so we go on to the clock tree with these settings. The fast-corner hold misses are left to
the repair after the tree.

The floorplan check (``make tile-check``) passed all 17 targets on this placement.

Not checked here: routing, IR drop, and sign-off's early run, which needs the tile's
sign-off configuration.
