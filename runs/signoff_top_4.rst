signoff_top_4: the top on the rebuilt tiles
===========================================

``signoff run -j 8 --record signoff/mbist_top.toml`` ran whole on the top of
``top_route_3``, from a worktree of commit ``e84cbf5`` with the shared build, so that the
bench under change in the main checkout played no part. It took 39 min 36 s. Every check
passed but ``levels``, which reads the tile's whole run, and that had failed on its record
alone (``signoff_tile_4``)::

  PASS  slack        57 of 57 items passed, 264 s
  PASS  clocks       24 of 24 items passed, 452 s
  PASS  power        4 of 4 items passed, 557 s
  PASS  ir           2 of 2 items passed, 1038 s
  PASS  mutants      2 of 2 items passed, 1913 s
  PASS  drc          3 of 3 items passed, 2376 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail mbist_tile: build/signoff/mbist_tile/report.json says FAIL
  N/A   record       30 figures were written to runs/signoff.csv, not compared

==================================  ===================  ===================
Figure                              ``signoff_top_3``    this run
==================================  ===================  ===================
setup slack, SS                     +118.9 ps            +50.5 ps
hold slack, FF (every mode)         +4.0 ps              +6.9 ps
worst clock slew, TT                44.1 ps              55.1 ps
IR drop, VDD                        1.453%               1.424%
IR drop, VSS                        1.504%               1.667%
power on the virus run              155.8 mW             151.9 mW
placed cells                        36,511               29,409
==================================  ===================  ===================

The worst drop on VDD is at ``u_tile_1``'s centre (9.97 mV at 214.8, 155.5 um), where
sign-off draws the tile's current, and on VSS at a leaf buffer of the crossbar,
``clkbuf_leaf_1__09117_`` (11.7 mV at 370.4, 85.3 um). The setup path is the crossbar
arbiter path of ``top_route_3``.
