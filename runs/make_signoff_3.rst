make_signoff_3: make signoff from a clean checkout of the rebuilt layouts
========================================================================

``make signoff`` ran in a fresh clone of commit ``9188b53`` with an empty build folder. It
rebuilt both levels in about 6 min, and their DEFs are byte-identical to those that
``signoff_tile_4`` and ``signoff_top_4`` signed off (tile ``1dbc68b4...``, top
``f939e0f7...``). The tile then passed the sign-off command whole against the renewed
record and with the bench of ``2cc3697``::

  PASS  slack        54 of 54 items passed, 322 s
  PASS  mutants      2 of 2 items passed, 744 s
          note: survivor 4 (all): ...u_active.count[31] stuck at 0 ...
          note: survivor 28 (all): ...u_operations.byte_full ... stuck at 0
  SIGNOFF PASS mbist_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tile's mutants check caught 28 of 30 mutants and all 20 control mutants; the two
survivors are byte carries of the long counters. ``lock`` is not applicable in a clone
that stands alone.

The top's run was stopped after 7 minutes, before any check had failed, to free the
machine for the release run on a later commit. The commits in between change documents,
comments and the Liberty check's tolerance only, so that run repeats this one and goes on
to the top (``make_signoff_4``). The whole checks of this run stand in
``signoff_mbist_tile.txt``.
