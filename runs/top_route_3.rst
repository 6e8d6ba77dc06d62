top_route_3: the top with its signals kept off the tiles and the tree aimed at 595 ps
======================================================================================

The top was built from commit ``0752730`` on the tile of ``signoff_tile_4`` (the layouts of
``hold_repair_1``). Three things changed against ``top_route_2``.

Signals over the tiles
----------------------

The top's router settings had turned the router's crosstalk repair off, because after
global routing it put 9,265 buffers on 7,396 nets into and over the tiles. ``make
tile-exposure`` (``tile_exposure.tcl``) now reads both routed DEFs, flattens the tiles' wires
into the top and reports, per layer, the top nets over a tile, the nets within two pitches
of a tile pin, and the longest parallel runs with tile pins and tile wires one or two layers
below. On the top of ``signoff_top_3`` no top wire lay over a tile, but only because the
router happened to leave M7 free there (the tile abstract closes M1 to M6).

``tile_blockage.tcl`` now closes every routing layer above the tile's own, up to the top's
M7, over each tile between the grid's straps, after the grid is built (400 blockages). On
this layout::

  layer  nets_over  length_over  pin_nets  pin_run_max  run_max_um
  M2     0          0.000        4         0.000        0.000
  M4     0          0.000        5         0.000        0.000
  (every other layer 0)
  [INFO FLW-0966] 0 top nets over the tiles, 9 beside their signal pins

The nine nets pass the tiles' M3 pins end-on, with no parallel run. In the scratch layout
where the blockages were tried the nearest such wire stood 42 nm from a pin, under
0.004 fF of coupling a pin by hand. In a scratch run with the blockages in place and the
repair on, the repair still buffered 7,485 nets with 9,307 buffers and left setup at
-53.5 ps at global route, so it answers no coupling into the tiles, and it stays off
(``tools/router_top.tcl`` gives this reason). Crosstalk itself was not analysed.

Clock insertion
---------------

``clock_1`` had left the farthest tile flip-flop at 610.4 ps, 4.6 ps from the band's edge.
The padding had centred the tiles in the top's window, whose registers spread 89 ps at the
tree, and the tree alone was already longer than the aim. The tiles' own window (about
25 ps) fits anywhere inside the top's, so each tile's clock pin is now aimed at the insertion
target and held only at the edge of the top's window. After a root buffer, which moves
every register by 12 to 16 ps, the tiles' last padding buffers are sized once more.

With the extraction rules loaded in every step (``hold_repair_1``), the estimate read the
farthest tile flip-flop 0.8 ps later than flat timing in one scratch layout and 3.8 ps
earlier in the next, so the padding aims 2 ps low (``CLOCK_ESTIMATE_MARGIN``)::

  [INFO FLW-0953] top registers 523.3 to 565.2 ps, tile latency 168.3 to 193.6 ps, tile pins aimed at 371.6 ps
  [INFO FLW-0957] clock port: 2 buffers, the last BUFx3_ASAP7_75t_L, farthest tile flip-flop at 600.2 ps (aimed at 593.0)
  [INFO FLW-0960] u_tile_0/clk_bist: last padding BUFx4_ASAP7_75t_L, clock pin at 396.0 ps (aimed at 399.4)
  [INFO FLW-0957] farthest tile flip-flop at 596.2 ps (aimed at 593.0)

``make clock-check`` on the routed levels::

  mbist_tile slow       30408     564.2     597.6      33.4
  mbist_top  slow        7640     545.5     590.9      45.4
  ok   skew over both levels at slow: 52.0 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 597.6 ps (575 to 615)
  ok   skew over both levels at fast: 48.3 ps (at most 100)

==================================  ============  ============
Figure                              ``clock_1``   this run
==================================  ============  ============
insertion to farthest tile flop     610.4 ps      597.6 ps
skew over both levels, SS           81.8 ps       52.0 ps
skew over both levels, FF           51.6 ps       48.3 ps
worst clock slew, TT (sign-off)     44.1 ps       55.1 ps
==================================  ============  ============

The worst clock slew rose to 55.1 ps (limit 60) at the output registers of bank 1's merge
buffer. The trim cannot reach the aim exactly: the sizes of the last buffer step by 2 to
4 ps, and the estimate wanders by about 4 ps from layout to layout.

SRAM clocks
-----------

The capture SRAMs are clocked from the tree one to three levels above the leaves, 5 to 50 ps
ahead of their earliest launching register (``hold_repair_1``)::

  [INFO FLW-0942] u_capture_1.u_sram.u_macro clock from clknet_9_13__f_clk_bist, 1 levels above its leaf, at 509.0 ps (aimed at 515.4 or earlier)
  [INFO FLW-0942] u_capture_3.u_sram.u_macro clock from clknet_7_8__f_clk_bist, 3 levels above its leaf, at 434.4 ps (aimed at 484.0 or earlier)

Flow figures
------------

The final report gives setup +36.3 ps at SS and hold +6.7 ps at FF, 29,409 cells and
4,959.8 um2; global routing has no overflow (502,704 um). ``make flat-timing`` over both
levels meets every mode: setup +36.3 ps (func), +37.1 ps (capture), +545.8 ps (shift) at SS,
hold +6.7 ps at FF. The worst setup path runs from a crossbar arbiter
(``g_bank[0].u_crossbar.first_choice[0]``) to an input buffer's ``head_request``, 57 ps
below ``top_route_2``'s worst path; placement moved it, and no repair was aimed at it.
