release_5: release 2.1
======================

Release 2.1 is commit ``3183222``: the tile of 2.0 and the top of 2.0 with ECO 2 made in
metal (``eco_2``). In a fresh clone of ``3183222`` beside the lock, with an empty build
folder, ``signoff lock`` passed (8 locked files, 0 pending rows) and ``make signoff
SIGNOFF_ARGS=--release THREADS=10`` ran in 35 min 57 s and exited 0:

- It rebuilt the tile and the 2.0 top to the byte of release 2.0 (final DEF sha256
  ``c9e05bad...`` and ``102ef381...``), ran ECO 2's stage on that top, whose judgement
  before routing read the split reading of 2.0 (+3.5 ps setup, +1.9 ps hold), and wrote the
  ECO's DEF of ``eco_2`` to the byte (``e148fd90...``). The GDS files differ from the
  earlier build only in their header dates.
- ``signoff run -j 10 --release`` passed on the tile and on the ECO'd top, with ``lock``,
  ``goals`` and ``record`` passing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 112 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

  The figures equal those of ``make_signoff_5`` (tile) and ``eco_2`` (top): top setup
  +88.4 ps, hold +7.1 ps, 151.9 mW, drop 1.516% on VDD and 1.586% on VSS, 0 cells added,
  removed, moved or resized and 24 nets rerouted.
- Every project check of ``make eco-checks`` passed on the ECO's folder::

    ok   skew over both levels at slow: 67.4 ps (at most 100)
    ok   insertion to the farthest tile flip-flop at slow: 589.6 ps (... 575 to 615)
    ok   skew over both levels at fast: 41.4 ps (at most 100)
    ok   func    slow setup worst    76.1 ps ... fast hold worst 7.1 ps (every mode met)
    [INFO FLW-0966] 0 top nets over the tiles, 31 beside their signal pins
    eco-scan-sim passed: every chain of both levels shifts its pattern
    the scan trace failed on spare_13_sdfh as a spare on a chain, as it should
    XCHECK PASS
    eco-targets passed
    the crosstalk bound holds in every scope and mode (bound and split judged)
    spare check passed: 24 clusters, 0 faults
    spare check passed: 47 clusters, 0 faults
    the spare check failed on spare_13_sdfh as an untaken spare, as it should
    the ECO bench failed on the 2.0 RTL at its drop seen checks only, as it should

  with chain 17 traced at 2,546 flip-flops and 1 inserted, the coupling bound at flat
  +3.5 ps setup and +1.9 ps hold split (+22.5 ps setup at twice the coupling), the top's
  spares at 390 (1.37% of 28,430 cells), and the hold counts at 881 buffers in the tile and
  2,008 at the top.
- ``make handoff`` then collected the views of 2.1 from these runs in 28 s: 23 files with 0
  failures in the manifest, the top's GDS, netlist and SPEF from ``make eco-layout``, the
  tile's Liberty within 0.44 ps of the flat tile at every port group (tolerance 2 ps), the
  written constraints timing as the project's in every mode (top ``func`` +76.1 ps setup,
  +27.4 ps hold at the slow corner), and the virus activity from 3,125 to 3,799 ns.

``make signoff-excerpts`` on this run wrote runs/signoff_mbist_tile.txt and
runs/signoff_mbist_top_eco2.txt (each check line and note, and the worst setup and hold
path of each level) and runs/flat_worst_paths.txt (the worst setup and hold path of both
levels timed flat). They replace the excerpts of releases 1.0 and 1.1 that earlier records
name; those stay in the history.

CI (``.ci/run`` with an empty HOME, 4 threads) passed on ``3183222`` in a fresh clone in 12
min 13 s, with the ECO's lock, design, bench, coverage and mutants checks on the patched
sources. Nothing stands in signoff/pending. What stays open is listed in the README.
