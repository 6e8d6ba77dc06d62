release_4: release 2.0
======================

Release 2.0 is commit ``ba541f5``. It adds records and documents to commit ``1242694`` (the
drive on the top's long runs, ``coupling_3``), whose inputs its layouts come from. In a fresh clone of ``ba541f5`` beside the lock, with an empty build folder,
``signoff lock`` passed (0 pending rows) and ``make signoff SIGNOFF_ARGS=--release
THREADS=10`` ran in 49 min 36 s and exited 0:

- It rebuilt both layouts to the byte of the runs they were judged in: final DEF sha256
  ``c9e05bad...`` for the tile (``make_signoff_5``) and ``102ef381...`` for the top
  (``signoff_top_6``).
- ``signoff run -j 10 --release`` passed on both levels, with ``lock`` and ``record``
  passing and ``"release": true`` in each report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The figures equal those of ``make_signoff_5`` (tile) and ``signoff_top_6`` (top): top
  setup +88.4 ps, hold +7.1 ps, 151.9 mW, drop 1.516% on VDD and 1.586% on VSS.
- Every project check of ``make signoff`` passed::

    ok   skew over both levels at slow: 67.4 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 589.5 ps (... 575 to 615)
    ok   skew over both levels at fast: 41.4 ps (at most 100)
    ok   func    slow setup worst    76.1 ps ... fast hold worst 7.1 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 31 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    targets passed
    the crosstalk bound holds in every scope and mode (bound and split judged)
    spare check passed: 24 clusters, 0 faults
    spare check passed: 47 clusters, 0 faults

  and the hold counts read 881 buffers in the tile and 2,008 at the top.
- ``make handoff`` then collected the views of 2.0 from these runs in 39 s: 23 files with 0
  failures in the manifest, the tile's Liberty within 0.44 ps of the flat tile at every port
  group (tolerance 2 ps), and the written constraints timing as the project's in every mode
  (top ``func`` +76.1 ps setup, +27.4 ps hold at the slow corner).

CI (``.ci/run`` with an empty HOME, 4 threads) passed on ``ba541f5`` in a fresh clone in 11
min 3 s. Nothing stands in signoff/pending. What stays open is listed in the README.
