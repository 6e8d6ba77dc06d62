make_signoff_5: make signoff of the next base layout from a clean checkout
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``0e7787d`` beside the
lock, with an empty build folder, 8 threads, and took 45 min 57 s. ``signoff lock`` passed
in the clone first (8 of 8 locked files, 0 pending rows). It built both levels to GDS,
byte-identical to the scratch builds the layouts were judged on (DEF ``c9e05bad...`` for
the tile and ``00e52105...`` for the top), signed both off whole with the figures written
to runs/signoff.csv, and ran the project's checks::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 545 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 1490 s
  PASS  drc          3 of 3 items passed, 1672 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ok   skew over both levels at slow: 68.6 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 589.7 ps (... 575 to 615)
  ok   skew over both levels at fast: 42.0 ps (at most 100)
  ok   func    slow setup worst    83.9 ps ... fast hold worst 7.1 ps (every mode met)
  [INFO FLW-0966] 0 top nets over the tiles, 30 beside their signal pins
  SCAN PASS (both levels)
  XCHECK PASS
  ok   total VDD 2.233% summed over mbist_tile and mbist_top, limit 3.0%
  ok   total VSS 2.310% summed over mbist_tile and mbist_top, limit 3.0%
  targets FAILED: sram floorplan
  the crosstalk bound breaks in 4 judged readings (bound and split)
  spare check passed: 24 clusters, 0 faults
  spare check passed: 47 clusters, 0 faults
  [ERROR FLW-0971] hold9257 (HB2xp67_ASAP7_75t_R) is named as a hold buffer but is none

The top's goals are the record rate and its die area (99,964 um2, at most 100,000). The
tile's mutants caught 29 of 30 and 20 of 20 control, the top's 29 of 30 and 19 of 20 (bars
26 and 14); the survivors are bit 31 of a tile's active count (tile), the crossing's
``alive`` flag and bit 26 of tile 2's active count (top), as in release 1.1.

Sign-off's figures, worst over the modes: tile setup +157.2 ps at SS, hold +7.2 ps at FF,
drop 0.270% VDD and 0.262% VSS at 26.26 mW; top setup +95.1 ps, hold +7.2 ps, drop
1.517% VDD and 1.586% VSS at 151.9 mW, clock slew 32.9 ps at TT (limit 60).

Three project checks failed:

* ``make targets`` failed twice. Its tile-row target took the rows' bounding box for the
  core, which now ends below the tile row because the rows are cut under and between the
  tiles; it now judges the row against the die's north edge less the core margin. The
  configured extra power of the capture SRAMs (2.9 mW) no longer matched the one derived
  from their Liberty power on the bench's virus window (3.20 to 3.55 mW, so 2.8 mW), since
  the bench's checks of ECO 1 moved the window; the top's configuration now gives 2.8. Every
  other target passed (utilization 53.5%, outline 1.58:1, SLVT 0.2% overall, channels
  10.0 um, virus duties, the drops above).
* ``make crosstalk-bound`` breaks the split reading on one endpoint (``coupling_2``).
* ``make hold-causes`` stopped on the first HB delay cell among the hold buffers, which it
  did not yet count as one; ``hold_repair_2`` gives the counts of the mended script on the
  same layouts.

Both mended checks and the changed SRAM power setting are in the release commit, and the
release runs (``release_3``) judge them on the same layouts.
