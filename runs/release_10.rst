release_10: release 3.2
=======================

Release 3.2 is commit ``f74538e`` (tag ``v3.2``): the tile of 3.0 and the
top laid out again with the command crossing's mend, with the threshold
trim and the closure ECO, its spare merges included, after detailed
routing (runs/closure_4.rst, ``t3``). In a fresh clone of ``f74538e``
beside the lock, with an empty build folder of its own, ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` ran from 03:42:33 to 04:29:31 UTC
(46 min 58 s) and exited 0:

- It built the tile and the top from nothing: tile DEF sha256
  ``4ae87f7d...`` (3.0's to the byte), top DEF ``dba44ae3...`` (the layout
  of ``closure_4``).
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

    ok   skew over both levels at slow: 50.3 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 580.0 ps (... 575 to 615)
    ok   skew over both levels at fast: 34.9 ps (at most 100)
    ok   func    slow setup worst    74.1 ps ... fast hold worst 7.6 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 37 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    ok   total VDD 2.463% summed over mbist_tile and mbist_top, limit 3.0%
    ok   total VSS 2.548% summed over mbist_tile and mbist_top, limit 3.0%
    the crosstalk bound holds in every scope and mode (bound and split judged)
    spare share 1.09%, within 0.75 to 1.25%
    spare share 1.00%, within 0.75 to 1.25%
    full flag proof: the flag equals release 8837ad3's at every cycle
    OPEN setup-hold-buffers, listed in signoff/pending
    rec_ready          0 to   360      351.8       68.5  ok  (rec_ready)
    equal: outline ( 0 0 ) ( 575500 173700 ), 116 pins with their layers, shapes and places, and their order

  with 1,176 hold buffers in the tile and 2,478 at the top; every tile
  port group read ``ok`` against its budget.
- ``make signoff-excerpts RELEASE_LOG=<its log>`` then wrote
  runs/signoff_mbist_tile.txt, runs/signoff_mbist_top.txt and
  runs/flat_worst_paths.txt, ``make top-image`` the picture of the routed
  top, ``make targets`` (within ``make signoff``) the drop maps, and
  ``make handoff`` the views of 3.2 (23 files, 0 failures in its
  manifest).

The top's power check read 167.081 mW of virus power and 0.5344 mW of
leakage at TT, under 3.0's 167.368 and 0.5456 mW.
