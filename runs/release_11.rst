release_11: release 3.3
=======================

Release 3.3 is commit ``4d38514`` (tag ``v3.3``): the tile of 3.0 and the
top of 3.2 with the hold round after the closure ECO, which takes six hold
buffers off the top's worst setup paths (runs/closure_5.rst, ``t4``). In
a fresh clone of ``4d38514`` beside the lock, with an empty build folder
of its own, ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran from
07:14:33 to 07:55:50 UTC (41 min 17 s) and exited 0:

- It built the tile and the top from nothing: tile DEF sha256
  ``4ae87f7d...`` (3.0's to the byte), top DEF ``e00a12ed...`` (the layout
  of ``closure_5``). The hold round removed the same six buffers::

    [INFO FLW-1085] 12 hold buffers on the 40 worst setup paths, 6 removed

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

- Every project check of ``make project-checks`` ran and passed, with
  signoff/pending empty::

    ok   skew over both levels at slow: 50.3 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 580.0 ps (... 575 to 615)
    ok   skew over both levels at fast: 34.9 ps (at most 100)
    ok   func    slow setup worst    74.1 ps ... (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 37 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    ok   total VDD 2.463% summed over mbist_tile and mbist_top, limit 3.0%
    ok   total VSS 2.548% summed over mbist_tile and mbist_top, limit 3.0%
    the crosstalk bound holds in every scope and mode (bound and split judged)
    spare share 1.09%, within 0.75 to 1.25%
    spare share 1.00%, within 0.75 to 1.25%
    full flag proof: the flag equals release 8837ad3's at every cycle
    0 hold buffers on the 20 worst setup paths in func
    rec_ready          0 to   360      351.8       68.5  ok  (rec_ready)
    equal: outline ( 0 0 ) ( 575500 173700 ), 116 pins with their layers, shapes and places, and their order

  with 1,176 hold buffers in the tile and 2,472 at the top; every tile
  port group read ``ok`` against its budget.
- ``make signoff-excerpts RELEASE_LOG=<its log> RELEASE_TITLE='make
  signoff SIGNOFF_ARGS=--release (release_11)'`` then wrote
  runs/signoff_mbist_tile.txt, runs/signoff_mbist_top.txt and
  runs/flat_worst_paths.txt, ``make top-image`` the picture of the routed
  top, ``make targets`` (within ``make signoff``) the drop maps, and
  ``make handoff`` the views of 3.3 (23 files, 0 failures in its
  manifest).

The top's power check read 167.078 mW of virus power and 0.5344 mW of
leakage at TT, under 3.0's 167.368 and 0.5456 mW. ``make vt-leakage`` was
not run in this checkout; its figures (0.5335 mW at the top) are those of
``closure_5``, on the same layout.
