release_8: release 3.1
======================

Release 3.1 is commit ``faffee2`` (tag ``v3.1``): the tile of 3.0 and the
top of ``t7`` (runs/speed_2.rst) with the threshold trim after detailed
routing. In a fresh clone of ``faffee2`` beside the lock, with an empty
build folder of its own, ``make signoff SIGNOFF_ARGS=--release THREADS=8``
ran from 10:02:40 to 10:45:20 UTC (42 min 40 s) and exited 0:

- It built the tile and the top from nothing: tile DEF sha256
  ``4ae87f7d...`` (3.0's to the byte), top DEF ``75bf86e3...`` (the layout
  of ``closure_2``).
- Sign-off with the release bars, ``lock``, ``goals`` and ``record``
  passing on both levels::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every project check of ``make project-checks`` ran and passed, the open
  rows of signoff/pending reported OPEN::

    ok   skew over both levels at slow: 47.6 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 608.7 ps (... 575 to 615)
    ok   skew over both levels at fast: 40.3 ps (at most 100)
    ok   func    slow setup worst    74.1 ps ... fast hold worst 7.6 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 24 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    ok   total VDD 2.463% summed over mbist_tile and mbist_top, limit 3.0%
    ok   total VSS 2.548% summed over mbist_tile and mbist_top, limit 3.0%
    ok   mbist_top fakeram_256x128: configured 3.2, derived 3.2
    OPEN top_func setup split: -31.4 ps, 3 endpoints, u_config_master.tile_rdata[105]$_DFF_P_/QN to u_config_master.response_data[9]$_DFFE_PP_/D
    the crosstalk bound holds in every scope and mode (bound and split judged) but for 4 readings listed open in signoff/pending
    full flag proof: the flag equals release 8837ad3's at every cycle
    OPEN setup-hold-buffers, listed in signoff/pending
    OPEN rec_ready: slow side 365.0 ps over the budget of 360 ps
    equal: outline ( 0 0 ) ( 575500 173700 ), 116 pins with their layers, shapes and places, and their order

  with 1,176 hold buffers in the tile and 2,370 at the top.
- ``make signoff-excerpts RELEASE_LOG=<its log>`` then wrote
  runs/signoff_mbist_tile.txt, runs/signoff_mbist_top.txt and
  runs/flat_worst_paths.txt, and ``make handoff`` wrote the views of 3.1
  (23 files, 0 failures in its manifest).

The top's power check read 167.205 mW of virus power and 0.5337 mW of
leakage at TT, under 3.0's 167.368 and 0.5456 mW. The earlier candidate
``56443e9`` is recorded in ``release_7``.
