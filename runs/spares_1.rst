spares_1: spare cell clusters on scratch layouts of both levels
===============================================================

We built the tile and the top with spare cell clusters in scratch folders
and took them through sign-off's early run, its logic and clock checks and
the project's scan checks before they went into the next base layout. The
tile was built in ``build/spares`` from the sources of commit ``8463bc1``.
The top was built in ``build/spares_top2`` on release 1.0's floorplan,
against a copy of the signed-off tile's views. Each has a baseline without spares from the same
sources (``build/spares_c`` and ``build/spares_top2c``). A cluster holds two
``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, a
``BUFx2``, an ``SDFHx1`` and a ``TIELOx1``, all LVT.

Insertion point
---------------

The clusters were first inserted after the first global placement, with the
spare flip-flops on the ``clk_bist`` root, so that the tree builder would
take them as sinks. On the tile that changed the clock tree far more than
24 sinks can explain:

::

  baseline   [INFO CTS-0018] Created 434 clock buffers.  [INFO RSZ-0032] Inserted 523 hold buffers.
  spares     [INFO CTS-0018] Created 692 clock buffers.  [INFO RSZ-0032] Inserted 752 hold buffers.

With the spare clocks left open until after the tree the count was 743 and
705, and a baseline with another placement seed gave 340 and 877. So the tree
builder answers any change of placement with a different tree, and the
spares' legalization was change enough. On the top, whose south band has
placement regions, the legalizer carried clusters that started in a region
up to 54 um away, and pushed a port buffer that lay in the host corner
region 37 um out of it, so logic ended 49.9 um from the nearest cluster.

The clusters then went in once the tree was built, before its timing
repair, with each spare flip-flop on the leaf whose buffer was nearest.
The tile's tree and hold buffers stayed as in the baseline, but sign-off's
clock check failed on the top:

::

  FAIL  clocks       21 of 24 items passed, 345 s
          fail slew/func/TT: 95.947 ps (at most 60), spare_29_sdfh/CLK; 37 of 7977 pins over

The top's tree has 48 ``clk_bist`` leaves, and clusters by the ports and in
the channels lie up to 176 um from their leaf's buffer and up to 124 um
from its nearest register. A trial that put the spares in before the tree
instead passed the clock check at both levels, but the tree builder again
built a different tile tree (697 clock and 779 hold buffers) and took a
clock buffer of the top out to the far spares, 48.2 um from any cluster.

Fix: the clusters go in after the tree, and each spare flip-flop hangs on
the leaf of the nearest register of the ungated tree. A cluster with no
such register within ``SPARE_FLOP_REACH`` (20 um) gets no flip-flop. A
cluster that starts in a placement region joins the region.

Results
-------

==========================================  ===========  ===========  ===========  ===========
Figure, final layout                        tile base    tile spares  top base     top spares
==========================================  ===========  ===========  ===========  ===========
``SPARE_CLUSTER_PITCH``, ``MAX_DISTANCE``   none         25, 27 um    none         60, 27 um
clusters, of them with a flip-flop          0            24, 24       0            43, 22
placed cells (final report)                 19,542       19,692       28,339       28,865
design cells (placed less spares)           19,542       19,476       28,339       28,499
spare share of design cells                 0            1.11%        0            1.28%
clock buffers, hold buffers at the tree     434, 523     434, 525     438, 1613    438, 1646
setup WNS slow (ps)                         +177.2       +165.7       +78.5        +57.3
hold WNS fast (ps)                          +7.0         +7.7         +7.0         +7.5
``clk_bist`` latency spread, slow (ps)      95.6         94.3         266.1        261.1
farthest logic cell from a cluster (um)     none         16.4         none         27.5
detailed route violations                   0            0            0            0
==========================================  ===========  ===========  ===========  ===========

The legalizer moved no cell by more than 4.6 um in the tile and 2.0 um in
the top. The design's cell counts and the top's setup slack lie within the
spread of the routing stage's repair from one layout to the next.

The top's reach is close. Its farthest cells are repeaters that the
routing stage's repair put on long wires after the clusters were placed,
where there was no logic to place a cluster by. In an earlier layout of
the same settings one of them lay 31.4 um away, and the check failed:

::

  far logic cell rebuffer4758 (INVx1_ASAP7_75t_R) ... 31.4 um from a cluster
  FAIL: rebuffer4758 lies 31.4 um from the nearest cluster, over 30 um

A tighter ``SPARE_MAX_DISTANCE`` of 24 um gave 55 clusters (1.75%) and still
31.5 um, for another repeater, so the limit cannot foresee them. With
``SPARE_REACH_SKIP='^rebuffer'`` the check reads 26.8 um on the final top.

About 1% of the cells in clusters is met on the tile. On the top the logic is
spread along the channels between the tiles, the merge columns and the
ports, and 30 um from every logic cell takes 1.3% there.

Checks
------

.. list-table:: Sign-off runs on the final settings, each in its folder under build/signoff
   :header-rows: 1

   * - Check
     - Folder
     - Input
     - Verdict
   * - early, tile
     - ``spares_early_tile_final``
     - ``build/spares/mbist_tile/4_cts.def``
     - 5 passed
   * - early, tile baseline
     - ``spares_early_tile_base``
     - ``build/spares_c/mbist_tile/4_cts.def``
     - 5 passed
   * - early, top
     - ``spares_early_top_final``
     - ``build/spares_top2/mbist_top/4_cts.def``
     - 5 passed
   * - early, top baseline
     - ``spares_early_top_base``
     - ``build/spares_top2c/mbist_top/4_cts.def``
     - 5 passed
   * - structure, equiv, rtl, tile
     - ``spares_logic_tile_final``
     - tile final, trial configuration
     - 3 passed
   * - structure, equiv, rtl, top
     - ``spares_logic_top_final``
     - top final, trial configuration
     - 3 passed
   * - electrical, slack, clocks, tile
     - ``spares_timing_tile_final``
     - tile final, trial configuration
     - 3 passed
   * - electrical, slack, clocks, top
     - ``spares_timing_top_final``
     - top final, trial configuration
     - 3 passed
   * - clocks, top baseline
     - ``spares_clocks_top_base``
     - top baseline final
     - 1 passed
   * - structure with a spare ``[[allow]]``
     - ``spares_structure_allow_tile``
     - an earlier tile final, trial configuration with the entry
     - fails, as below

The early runs count the same timed endpoints with and without spares
(46,911 in the tile, 49,880 in the top), so the tied spare inputs are no
endpoints, and the constrained check finds nothing unclocked. The structure
check finds nothing to list for the spares: their outputs are open, not
constant outputs of the design. An ``[[allow]]`` entry for them fails,
because a listed name must match a finding:

::

  FAIL  structure    6 of 7 items passed, 24 s
          fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

equiv and rtl pass with the spare flip-flops in the final netlist. The
GDS-based checks, power, IR drop and the whole runs were not run.

``make scan-sim`` fails on a layout with spares as it stands, because its
tracer counts the spare ``SDFH`` cells among each clock's scan flip-flops:

::

  7626 scan flip-flops, 28 faults
    chain 0: 1900 flip-flops traced, 1906 expected (7626 on clk_bist in 4 chains)
    scan flip-flop spare_00_sdfh is on no chain

With the tracer given the spare prefix (a change to its chain count and
a fault for a spare found on a chain) both levels trace and shift:

::

  7602 scan flip-flops, 24 spare ones left out, 0 faults            (tile)
  7914 scan flip-flops, 22 spare ones left out, 0 faults            (top)
  14518 scan_out samples and 7914 flip-flops checked, 0 errors
  SCAN PASS

The tracer's new fault for a spare on a chain was not tried on a bad
netlist, and ``make scan-sim-case`` was not run with the change.
``make xcheck`` simulates the RTL and is not touched by the spares. It passed
(1582 ``clk_bist`` and 359 ``clk_host`` cycles judged).

``make spare-check`` passed on both final layouts. ``make spare-check-case``
cut ``spare_00_nand2/A`` off its tie net in a copy of the tile's DEF, and the
check failed on it with ``FAIL: input spare_00_nand2/A is not tied: open``.

The next base layout
--------------------

On the top of the next base layout the insertion after the tree left repair buffers of the
routing stage more than 30 um from every cluster (35.3 um, ``rebuffer5040`` by the host
pins, in a scratch build with ``SPARE_MAX_DISTANCE`` at 20 um and 77 clusters). A second
pass now runs after the routing stage's repair, inside an incremental global route: it keeps
the clusters in place and adds clusters for logic beyond 27 um only. On the layouts of
``make_signoff_5`` (``make spare-check``)::

  cells 19705: design 19489, spares 216 (1.11% of the design's)
  farthest logic cell _17405_, 16.4 um from a cluster (within 30 um)
  spare check passed: 24 clusters, 0 faults                              (tile)
  [INFO FLW-1012] 43 spare clusters, 368 cells in all: 20 on a 10 by 3 grid of 57.3 by 57.1 um, 23 more for logic beyond 27 um, 0 in placement regions; 24 flip-flops on clk_bist
  [INFO FLW-1013] 4 spare clusters added to 43 for logic beyond 27 um, 32 cells; 0 flip-flops on clk_bist
  cells 28836: design 28436, spares 400 (1.41% of the design's)
  farthest logic cell rebuffer8035, 27.0 um from a cluster (within 30 um)
  spare check passed: 47 clusters, 0 faults                              (top)

The top's spares are 1.41% of its cells against the 1% aimed at, and 23 of its 47 clusters
have no flip-flop. ``make scan-spare-case`` traces the tile's netlist with its FIFO entries
named as spares and sees the trace fail on them (``spare flip-flop ... is on chain 3``), which
the trial had left untried. The whole sign-off of both levels passed structure, equivalence,
``rtl``, clocks and the constraint checks with the spares in place (``make_signoff_5``).
