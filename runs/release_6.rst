release_6: release 3.0
======================

Release 3.0 is commit ``8837ad3``: both levels laid out at 833 ps, with
the layouts of ``closure_1``. In a fresh clone of ``8837ad3`` beside the
lock, with an empty build folder, ``signoff lock`` passed (8 locked files;
the pending list's two rows are the project's own) and ``make signoff
SIGNOFF_ARGS=--release THREADS=10`` ran in 37 min 46 s and exited 0:

- It built the tile and the top from nothing to the byte of the layouts
  of ``closure_1`` (final DEF sha256 ``4ae87f7d...`` and
  ``6bb6ec3a...``).
- ``signoff run -j 10 --release`` passed on the tile and on the top, with
  ``lock``, ``goals`` and ``record`` passing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The figures equal those of ``closure_1``: tile setup +37.9 ps and hold
  +7.1 ps, top +84.5 ps and +15.0 ps, 167.4 mW, top drop 1.674% on VDD
  and 1.751% on VSS.
- Every project check of ``make project-checks`` passed::

    ok   skew over both levels at slow: 53.3 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 589.2 ps (... 575 to 615)
    ok   skew over both levels at fast: 31.9 ps (at most 100)
    ok   func    slow setup worst    74.1 ps ... fast hold worst 7.6 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 36 beside their signal pins
    scan-sim passed: every chain of both levels shifts its pattern
    XCHECK PASS
    ok   total VDD 2.461% summed over mbist_tile and mbist_top, limit 3.0%
    ok   total VSS 2.547% summed over mbist_tile and mbist_top, limit 3.0%
    targets passed
    OPEN top_func setup split: -18.3 ps, 8 endpoints, u_capture_0.pointer[5]$_SDFFE_PP0P_/QN to u_registers.read_data[5]$_SDFF_PP0_/D
    OPEN flat_func setup split: -18.3 ps, 8 endpoints, ...
    the crosstalk bound holds in every scope and mode (bound and split judged) but for 4 readings listed open in signoff/pending
    spare check passed: 24 clusters, 0 faults
    spare check passed: 48 clusters, 0 faults

  with the hold counts at 1,176 buffers in the tile and 6,167 at the top.
  The split reading's setup miss is the open item of signoff/pending; the
  coupling bound's other readings and the split reading's hold are met.

``make handoff`` then collected the views of 3.0 from these runs in 33 s:
23 files with 0 failures in the manifest, the tile's Liberty within
0.42 ps of the flat tile at every port group (tolerance 2 ps), the
written constraints timing as the project's in every mode (top ``func``
+75.3 ps setup, +42.3 ps hold at the slow corner), and the virus activity
from 3,052 to 3,667 ns at 0.833 ns.

``make signoff-excerpts`` on this run wrote runs/signoff_mbist_tile.txt
and runs/signoff_mbist_top.txt (each check line and note, and the worst
setup and hold path of each level) and runs/flat_worst_paths.txt (the
worst setup and hold path of both levels timed flat). They replace the
excerpts of release 2.1, which stay in the history.

CI (``.ci/run`` with an empty HOME, 4 threads) passed on ``8837ad3`` in a
fresh clone in 10 min 8 s.
