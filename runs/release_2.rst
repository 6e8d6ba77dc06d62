release_2: release 1.1
======================

Release 1.1 is commit ``edcb37b``: the tile of release 1.0 and the top after ECO 1.
In a fresh clone of it with an empty build folder, placed beside the locked limits so that
sign-off's ``lock`` check compares them, ``make signoff SIGNOFF_ARGS=--release`` ran in
45 min 47 s:

- It rebuilt the tile and the 1.0 top byte-identical to release 1.0 (final DEF sha256
  ``1dbc68b4...`` and ``f939e0f7...``), made ECO 1 on that top (``2745716e...``, the same
  as in ``eco_1``) and synthesized the patched RTL.
- ``signoff run -j 8 --release`` passed on the tile and then on the ECO'd top, each with
  ``lock`` and ``record`` passing and ``"release": true`` in its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       16 of 16 items passed, 124 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

  The check lines of both runs are in ``signoff_mbist_tile.txt`` and
  ``signoff_mbist_top_eco1.txt``.
- The project's checks then passed on build/mbist_top_eco1: insertion 597.6 ps and skew
  51.9 ps at SS and 47.9 ps at FF (``eco-clock-check``), setup and hold flat in every mode
  (``eco-flat-timing``, worst +36.3 ps and +6.7 ps), no top net over a tile
  (``eco-tile-exposure``), every scan chain of both levels (``eco-scan-sim``), no unknown
  control output after reset (``eco-xcheck``), and every target (``eco-targets``, drop
  summed over both levels 2.117% on VDD and 2.411% on VSS at 1.25 times the virus power).
- ``make handoff`` then collected the views of 1.1 in 28 s from these runs: 23 files with 0
  failures in the manifest, and the tile's Liberty within 0.44 ps of the flat tile at every
  port group (tolerance 2 ps).

The release run of the ECO's configuration compares against the row that its first whole
run recorded (``eco_1``), which is why that row was committed first. Nothing stands in
signoff/pending; what stays open is listed in the README.
