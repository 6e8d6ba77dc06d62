closure_4: the top laid out again with the crossing's mend
==========================================================

The command crossing's held answer status now resets to ``RESET``
(``1d3319f``, runs/crossing_reset_1.rst), a change of the top's RTL alone,
so the top was laid out again from its floorplan by the flow of 3.1. The
tile is unchanged and came out of every run below to the byte of 3.0's
(DEF ``4ae87f7d...``). Three layouts of the top were made and read:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Top DEF
     - Outcome
   * - ``t1``
     - 3.1's flow at ``064e640``
     - ``c781cb00...``
     - both levels SIGNOFF PASS and every project check passed but the
       spare share: 43 clusters, 375 cells, 1.28% of 29,402 design cells
       against 0.75 to 1.25%
   * - ``t2``
     - ``t1`` with the clusters sited as a greedy cover of the logic
       (``SPARE_SITES = cover`` at the top)
     - not kept
     - spare share met (34 clusters, 1.01%), but the coupling bound's split
       reading broken at the top and flat; not signed off
   * - ``t3``
     - ``t1`` with the closure ECO's merges (``cf7cca5``)
     - ``dba44ae3...``
     - both levels SIGNOFF PASS and every project check passed, one row
       open (``setup-hold-buffers``)

The run of ``t3``: the project's build folder at ``cf7cca5``, both levels
built by ``make top-route THREADS=8``, then ``make tile-abstract
top-power-sources``, ``signoff run -j 8 --record`` on the tile (28 checks
passed) and on the top (29 passed), ``make project-checks`` (every check
passed, ``setup-hold-buffers`` with its row open) and ``make vt-leakage``.
runs/signoff.csv holds the recorded figures.

The spare share
---------------

In ``t1`` the closure ECO kept 43 of the 51 placed clusters. Each of the
43 was the only cluster within 30 um of some logic cell, so no smaller
choice among them existed (an exact cover of the same sites also needs
43). Two stood by the south-west corner for the host port buffers (one for
a single buffer), and clusters 37, 39 and 41 each alone covered one to
three cells: the grid had put a cluster in every 57.6 x 57.9 um square
that held logic, wherever the logic lay in it.

``t2`` sited the clusters as a greedy cover of the logic at 27 um instead
(41 at the clock tree, 6 more after the global route's repair, 34 kept).
The placement around the new sites changed, and the top's timing with it:
before the closure ECO the split reading was -99.9 ps with 95 endpoints
below the ECO's target (``t1``: -42.3 ps, 20 endpoints), and after 36
resized cells ``make crosstalk-bound`` read split setup -7.9 ps at the top
and -13.1 ps flat and split hold -1.6 ps. The option stays in
flow/spare_cells.tcl, set by neither level.

``t3`` keeps ``t1``'s layout and has the ECO merge clusters in pairs: two
kept clusters become one wherever a logic cell lies within 27 um of every
cell that only they cover, the pair with the shortest reach first. Nine
merges left 34 clusters:

.. list-table::
   :header-rows: 1

   * - Kept and moved
     - Removed
     - New site (um)
     - Reach to the farthest cell only they covered
   * - 01
     - 36
     - (55.00, 83.30)
     - 17.4 um
   * - 04
     - 30
     - (165.89, 14.71)
     - 18.5 um
   * - 09
     - 39
     - (245.46, 68.17)
     - 19.2 um
   * - 34
     - 37
     - (281.34, 64.39)
     - 22.6 um
   * - 03
     - 05
     - (109.38, 77.08)
     - 23.7 um
   * - 12
     - 29
     - (380.83, 21.20)
     - 24.1 um
   * - 22
     - 32
     - (167.56, 64.12)
     - 24.7 um
   * - 18
     - 35
     - (558.41, 23.36)
     - 24.7 um
   * - 16
     - 41
     - (500.07, 25.52)
     - 25.7 um

The reaches are the ECO's own (build/mbist_top/eco_close.log). Eight more
of the 51 clusters were removed as before, as the greedy cover left them
out. The moved clusters were placed with
every other cell locked, and 37 nets were routed again, with no routing
or antenna fault; the resized cells are ``t1``'s seven. The spares are
293 cells, 1.00% of the design's, and the farthest logic cell lies
29.9 um from a cluster.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (``closure_3``)
     - ``t3``
   * - top setup at SS, ``func`` / ``shift`` / ``capture``
     - +88.6 / +224.6 / +88.6 ps
     - +89.5 / +324.7 / +89.5 ps
   * - top hold at FF, every mode
     - +10.4 ps
     - +8.4 ps
   * - flat setup at SS, ``func`` / ``shift`` / ``capture``
     - +74.1 / +212.2 / +74.1 ps
     - +74.1 / +307.5 / +74.1 ps
   * - flat hold at FF, every mode
     - +7.6 ps
     - +7.6 ps
   * - coupling bound, setup at 2x, top / flat
     - +29.5 / +29.5 ps
     - +36.1 / +33.3 ps
   * - coupling bound, hold at 0x, top / flat
     - +10.5 / +7.3 ps
     - +8.6 / +7.3 ps
   * - split reading, setup, top / flat
     - +6.3 / +6.3 ps
     - +5.3 / +5.3 ps (``u_config_master.tile_rdata[21]`` to
       ``response_data[21]``)
   * - split reading, hold, top / flat
     - +5.8 / +3.8 ps
     - +2.3 / +0.7 ps
   * - tile port groups against their budgets
     - all within (``rec_ready`` 345.4 of 360 ps)
     - all within (``rec_ready`` 351.8 of 360 ps, ``tile_busy`` 359.8 of
       380 ps)
   * - insertion to the farthest tile flip-flop, SS
     - 608.7 ps
     - 580.0 ps
   * - skew over both levels, SS / FF
     - 47.6 / 40.3 ps
     - 50.3 / 34.9 ps
   * - hold buffers, tile / top
     - 1,176 / 2,370
     - 1,176 / 2,478
   * - hold buffers on the 20 worst setup paths, flat
     - four on four paths of 76.5 ps or more (open)
     - three on two paths, of 74.5 and 83.5 ps (open)
   * - cells of the top (spares apart) / spares
     - 29,332 / 357 (1.22%, 41 clusters, 29.8 um)
     - 29,402 / 293 (1.00%, 34 clusters, 29.9 um)
   * - SLVT share, tile / top / overall
     - 0.0% / 0.4% / 0.1%
     - 0.0% / 0.4% / 0.1% (6, 105 and 129 cells)
   * - cell area of the top
     - 5,167.6 um2
     - 5,174.9 um2
   * - virus power of the top
     - 167.194 mW
     - 167.081 mW
   * - leakage at TT of the top, sign-off's power report / ``make
       vt-leakage``
     - 0.5337 / 0.5330 mW
     - 0.5344 / 0.5335 mW
   * - static drop of the top at virus power, VDD / VSS
     - 1.675 / 1.752%
     - 1.675 / 1.752% (sign-off; ``make targets`` at 1.25x: 2.094 /
       2.190%, summed with the tile 2.463 / 2.548%)

The worst ``shift`` path at the top and flat is now the unload FIFO into
the host output register. The split reading's hold margin is thinner than
3.1's: flat it is +0.7 ps from ``scan_in[3]`` through the top to a scan input in
tile 0 (``u_collar_2.u_pipeline.access_side[47]``),
and at the top +2.3 ps from a crossbar output into input buffer 2's scan
input; both are met, with less in hand. The top's outline, pins and pin order and the tile's compare
equal with 3.0's (``make pin-compare``).
