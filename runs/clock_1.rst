clock_1: the top's clk_bist tree over both levels
=================================================

The top's tree has to bring the farthest tile flip-flop to 595 ps (575 to 615) at the slow
corner and keep every ``clk_bist`` register of both levels within 100 ps at the slow and
the fast corner. ``make clock-check`` measures both from flat timing of the routed levels.
Seven layouts of the top were judged by that check.

==  ===============================================  ==========  ==========  ==========
#   Tree                                             insertion   skew slow   skew fast
==  ===============================================  ==========  ==========  ==========
1   stock tree, tile pins and root padded            571.8       82.2        56.3
2   as 1, padding aimed 30 ps higher                 590.9       81.5        63.3
3   new tile views, skew bound 20 ps                 597.2       142.2       not run
4   skew bound 0, no timing                          n/a         100.1       not run
5   as 4, early leaves padded                        592.4       55.5        46.1
6   as 5, on the wider M8 and M9 of signoff_top_1    596.5       71.1        49.5
7   as 6, SRAM clock buffers, padding guarded         587.5       69.2        53.1
==  ===============================================  ==========  ==========  ==========

Insertion and skew are in ps, from ``clock_check.tcl``. Runs 1 and 2 used the tile with M5
straps every 5.4 um, runs 3 to 5 the tile of ``signoff_tile_1``, whose own latency is about
25 ps longer.

Run 1. The padding had aimed the farthest tile flip-flop at 595 ps on placement estimates
and reached 602 ps there, but only 572 ps flat. The estimate reads the tree about 30 ps
slower than the extracted routes, so the padding now aims 30 ps higher
(``CLOCK_ESTIMATE_MARGIN``).

Run 3. With the tile's longer latency the tree builder left the top's registers 120 ps
apart at the clock tree and 142 ps flat. ``repair_clock_tree -no_timing`` took 10 to 20 ps off
at the tree, but the repairs after global routing undid it: at a skew bound of 60 ps the top's
registers spread from 87 ps (the tree with plain global routes) to 165 ps (after the repair
of the global-route step), because ``repair_timing`` may move a tree that has a skew bound.
With ``-max_skew 0`` it keeps the tree.

Run 4. The late registers were the merge buffers' (``g_bank[].u_merge``, up to 613 ps), the
early ones those near the root in the south-west (``u_unload_fifo``, ``u_command_crossing``,
``u_config_master``, from 513 ps). Evening out the tree did not close that gap.

Run 5. ``clock_padding.tcl`` now gives every leaf of the top's tree whose registers all come
more than 40 ps ahead of the latest a ``BUFx4`` ahead of its driver, in up to three rounds
(125, 16 and 5 buffers). At the tree that narrowed the top's window from 62 to 43 ps, and
flat from 100 to 49 ps::

  level      corner registers  earliest    latest    spread
  mbist_tile slow       30408     562.0     592.4      30.4
  mbist_top  slow        7508     536.9     585.7      48.8
  ok   skew over both levels at slow: 55.5 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 592.4 ps (u_tile_0/u_collar_0.u_pipeline.sram_enable$_DFF_P_/CLK, 575 to 615)
  mbist_tile fast       30408     331.4     355.9      24.5
  mbist_top  fast        7508     311.2     357.3      46.1
  ok   skew over both levels at fast: 46.1 ps (at most 100)

Run 6 is the present layout. With the new grid the tree builder made another tree, whose
early leaves took 280 padding buffers (146 in run 5), and the top's registers came out
71 ps apart flat, against 49 ps in run 5, with the same settings. The margin to 100 ps
is therefore smaller than one run suggests.

Run 7 is the present layout. Sign-off found the clock edges at 24 merge registers at 79 ps
at the typical corner (limit 60), on the leaf that also took capture SRAM 3's clock pin:
87 um of wire into the east merge column and the SRAM's 25 fF. At the top each SRAM now
gets a ``BUFx8`` of its own beside its clock pin (``CLOCK_SRAM_BUFFER``), and the worst
register clock edge is 46 ps. On the netlist of that day the first round of leaf padding
widened the top's window (62 to 80 ps at the tree) and the next ones chased the moving
latest register, with 338 and 353 more buffers. The padding now stops at a round that
finds the window no narrower than the round before.

``make clock-check-case`` runs the check on the top's placed netlist, where it failed as it
must (353 ps of skew, 1,101 ps of insertion).

Open: the scan pass-through paths (``scan_in`` to the tiles and the tiles' ``scan_out`` to
the top's ports, bits 0 to 15) miss setup in the functional mode by up to 123 ps. They
cross the die from the south-west corner to the far tiles, about 550 um, and the repair
strings some 30 buffers along them. A try that gave these chains M6 and M7 before global
routing (``set_net_routing``, 117 nets) made the worst of them miss by 173 ps and spread the
top's registers to 85 ps, so it was dropped. Their at-speed budgets are the constraints'.
