release_1: release 1.0
======================

Release 1.0 is commit ``2fb1b95``. In a fresh clone of it with an empty build folder:

- ``make signoff`` rebuilt both levels and signed both off whole with every project check
  (``make_signoff_4``, 51 min 27 s);
- ``signoff run -j 8 --release`` then ran on each level against the same build, the tile
  first::

    SIGNOFF PASS mbist_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mbist_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  The tile's run took 9 min 50 s and the top's 39 min 19 s. Both reports carry
  ``"release": true``.
- ``make handoff`` collected the views into build/handoff with their manifest
  in 41 s, reusing these two runs: 23 files with 0 failures in the manifest, the six
  written SDCs reading back to the same worst slacks, and the tile's Liberty within 0.44 ps of
  the flat tile at every port group (tolerance 2 ps).

Nothing stands in signoff/pending. What stays open is listed in the README: the mutant
survivors with their reasons, the DR-1 back-pressure made by contention at the ports, the
clock nets' double spacing without double width, and what was not analysed (crosstalk,
dynamic drop).
