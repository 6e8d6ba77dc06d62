top_route_2: the top without crosstalk buffering, and its upper grid rebuilt
============================================================================

Three causes stood behind the top's misses in ``signoff_top_2``, and this
run fixed all three before the next sign-off run.

Buffer chains. After global routing the router's repair found 6,239 nets
"into or over blocks that need sharper edges" and 1,380 long wires, and
inserted 9,265 buffers in 7,396 nets. The top went from 34,201 cells after
the clock tree to 47,074, and the failing paths of ``signoff_top_2`` were
strings of them: 28 buffers (640 ps) from ``u_tile_1/scan_out[1]`` to its
port, and 20 on the merge lookup of bank 1. The repair buffers these nets
against crosstalk, which neither the specification nor sign-off asks for.
The top's router settings (tools/router_top.tcl) now leave such nets alone,
and the same repair inserted 5 buffers.

Tile answers. ``cfg_rdata`` ran from the far tile through the OR of the four
answers into the configuration master's response register in one cycle
(-23 ps). The top now registers ``cfg_rdata`` and ``cfg_rvalid`` before any
logic, as the plan asks of every tile output.

Flow's final report, slow corner setup and fast corner hold:

=====================================  ========  =========  ======
Layout                                 WNS (ps)  Hold (ps)  Cells
=====================================  ========  =========  ======
``signoff_top_2``                      -43.5     +6.1       47,074
both fixes, old grid and floorplan     +61.8     +8.6       40,238
both fixes, new grid and tile row      +93.7     +7.1       36,511
=====================================  ========  =========  ======

On the middle layout ``signoff run --only timing`` passed slack (setup
+74.9 ps, hold +6.7 ps) and clocks. The leaf of bank 0's merge buffer that
had 70 ps of slew at the typical corner came out of the rebuilt tree within
the limit.

IR drop. Sign-off's segment currents (``ir/VDD.current.csv`` of
``signoff_top_2``) showed where the drop comes from. The analysis draws a
tile's whole current at the tile's centre on each of its 16 M6 supply pins:
each pin carried 1.1 mA on the last 2.7 um on either side of that point
(``x = 518.733`` for ``u_tile_3``), and only 0.1 to 0.3 mA elsewhere. The
current reached that point along the thin M6 pins from the nearest M7 via,
and along M8 from a bump column of its own net up to 47 um away.

The grid was then tried in scratch runs of the same solver with sign-off's
layer resistances, on the floorplan's grid with the tiles (26.8 mW each) and
the capture SRAMs (6 mW each) as the only loads (these runs are not part of
the repository). The old grid read 2.20% there against 2.26% in sign-off.

===========================================================  ==============
Grid                                                         Drop
===========================================================  ==============
old grid                                                     2.20%
M8 straps of 2.0 um every 6.2 um                             2.04%
tile row moved 16 um west                                    2.09%
both, and bundles of five M9 straps 4.2 um apart             1.74%
the same with bundles of eleven                              1.65%
eleven, M6 resistance cut tenfold                            0.58%
eleven, M8 resistance cut tenfold                            0.86%
eleven, M7, M9 or the vias cut tenfold                       1.49 to 1.56%
eleven, M7 every 2.7 um over the tiles, pair at centres      1.33%
the same, on VSS                                             1.42%
===========================================================  ==============

Every figure is for VDD except the last.

The deck allows M8 and M9 straps of 2 um at most (M9.W.5), so wide M9
straps under the pads were no option, and pdngen left out straps of a
bundle that stood 2 um or less apart. The tenfold cuts show that the M6
pins and M8 carried most of the drop, which is what the M7 pair at each
tile's centre and the wider M8 straps address. The tile row now starts at
the core's west edge, where the tile centres lie at most 44.0 um from a
bump column of each net, against 47.9 um when centred.

The sign-off figures of this layout are in ``signoff_top_3``.
