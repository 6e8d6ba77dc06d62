release_9: release 3.1
======================

Release 3.1 is commit ``89b1fc4`` (tag ``v3.1``): the tile of 3.0 and the
top of ``t7`` (runs/speed_2.rst) with the threshold trim and the closure
ECO after detailed routing (runs/closure_3.rst). In a fresh clone of
``89b1fc4`` beside the lock, with an empty build folder of its own, ``make
signoff SIGNOFF_ARGS=--release THREADS=8`` ran from 18:28:03 to 19:10:06
UTC (42 min 3 s) and exited 0:

- It built the tile and the top from nothing: tile DEF sha256
  ``4ae87f7d...`` (3.0's to the byte), top DEF ``99b3636d...`` (the layout
  of ``closure_3``).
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

- Every project check of ``make project-checks`` ran and passed, the one
  open row of signoff/pending reported OPEN::

    ok   skew over both levels at slow: 47.6 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 608.7 ps (... 575 to 615)
    ok   skew over both levels at fast: 40.3 ps (at most 100)
    ok   func    slow setup worst    74.1 ps ... fast hold worst 7.6 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 24 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    ok   total VDD 2.463% summed over mbist_tile and mbist_top, limit 3.0%
    ok   total VSS 2.548% summed over mbist_tile and mbist_top, limit 3.0%
    the crosstalk bound holds in every scope and mode (bound and split judged)
    spare share 1.09%, within 0.75 to 1.25%
    spare share 1.22%, within 0.75 to 1.25%
    full flag proof: the flag equals release 8837ad3's at every cycle
    OPEN setup-hold-buffers, listed in signoff/pending
    rec_ready          0 to   360      345.4       61.3  ok  (rec_ready)
    equal: outline ( 0 0 ) ( 575500 173700 ), 116 pins with their layers, shapes and places, and their order

  with 1,176 hold buffers in the tile and 2,370 at the top; every tile
  port group read ``ok`` against its budget.
- ``make signoff-excerpts RELEASE_LOG=<its log>`` then wrote
  runs/signoff_mbist_tile.txt, runs/signoff_mbist_top.txt and
  runs/flat_worst_paths.txt, ``make top-image`` the picture of the routed
  top, and ``make handoff`` the views of 3.1 (23 files, 0 failures in its manifest).

The top's power check read 167.194 mW of virus power and 0.5337 mW of
leakage at TT, under 3.0's 167.368 and 0.5456 mW. CI (``.ci/run`` in a
fresh clone of ``89b1fc4`` with an empty HOME) passed. The first release
run of 3.1, of ``faffee2`` before the closure ECO, is ``release_8``.
