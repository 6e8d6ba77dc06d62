signoff_top_6: sign-off of the top with drive on its long runs
===============================================================

The top of commit ``1242694`` (``coupling_3``) was built from nothing in the main build
folder (``make tile-route tile-abstract top-route top-power-sources``, 6 threads). The tile
came out the same DEF to the byte as in ``make_signoff_5`` (``c9e05bad...``) and the top
the same as the scratch build ``tD`` of ``coupling_3`` (``102ef381...``), with the same bump
feed points as signoff/mbist_top.sources.toml.

Sign-off
--------

``signoff run -j 12 signoff/mbist_tile.toml`` and then ``signoff run -j 12 --record
signoff/mbist_top.toml`` (8 min 28 s and 23 min 30 s)::

  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 1064 s
  PASS  drc          3 of 3 items passed, 1400 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal those of ``make_signoff_5`` and its record passed. The top's run
wrote its figures to runs/signoff.csv: against ``make_signoff_5`` setup went from +95.1 to
+88.4 ps, hold from +7.2 to +7.1 ps, cell area from 4,907.1 to 4,967.8 um2, wire length from
617,452 to 619,760 um and power from 151.9 (with 2.9 mW for each capture SRAM) to 151.9 mW
(with 2.8 mW). The drop is unchanged at 1.516% on VDD and 1.586% on VSS, both worst inside a
tile, and the clock slew limit keeps 32.7 ps against 60 at TT.

A first top run, before the tile's had been made in this build folder, stopped in
``power``, ``ir`` and ``levels`` on the tile's missing report, and wrote a partial row to
runs/signoff.csv; that row was put back before the run above.

Project checks
--------------

On the same folders, at 4 threads::

  ok   skew over both levels at slow: 67.4 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 589.5 ps (... 575 to 615)
  ok   skew over both levels at fast: 41.4 ps (at most 100)
  ok   func    slow setup worst    76.1 ps ... fast hold worst 7.1 ps (every mode met)
  [INFO FLW-0966] 0 top nets over the tiles, 31 beside their signal pins
  SCAN PASS (both levels)
  XCHECK PASS
  the crosstalk bound holds in every scope and mode (bound and split judged)
  spare check passed: 24 clusters, 0 faults
  spare check passed: 47 clusters, 0 faults
  targets passed

``make targets`` ran after both sign-off runs: drop summed over both levels at 1.25 times the
virus power 2.233% on VDD and 2.310% on VSS (limit 3%), SLVT 125 of 106,376 cells (0.1%; top
0.4%), the capture SRAMs' extra power 2.8 mW configured and derived.

The hold buffers by cause (``make hold-causes``) at the top: 2,008 in all, 782 at SRAM
inputs, 447 on functional paths between gates, 662 on scan hops between gates, 93 on scan
hops within one gate, 10 within one leaf, 11 from scan inputs and 3 from tile outputs. Against
``hold_repair_2``'s 1,975, the SRAM inputs took 42 more. The tile's count was not run again
here; on the same tile DEF it read 881 in ``release_3``.

The layout picture doc/images/mbist_top_routed.png (``make top-image``) and the top's drop
maps doc/images/ir_mbist_top_VDD.png and ir_mbist_top_VSS.png (``make ir-maps``, within
``make targets``) come from this run.
