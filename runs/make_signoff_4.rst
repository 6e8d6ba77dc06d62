make_signoff_4: make signoff from a clean checkout of the release commit
========================================================================

``make signoff`` ran in a fresh clone of commit ``2fb1b95`` with an empty build folder and
took 51 min 27 s. It rebuilt both levels byte-identical to the layouts of
``signoff_tile_4`` and ``signoff_top_4`` (tile ``1dbc68b4...``, top ``f939e0f7...``), signed
both off whole against the renewed record, and every check of the project's passed::

  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS mbist_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 1572 s
          note: survivor 14 (all): rtl/top/mbist_command_crossing.sv:76: u_command_crossing.alive stuck at 1
          note: survivor 18 (all): rtl/tile/mbist_tile.sv:401: '|not_empty' stuck at 0, in the logic of u_tile_2.tile_busy
          note: survivor 96 (control): ...u_tile_2.g_generator[3].u_generator.u_active.count[26] stuck at 1 ...
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       32 of 32 items passed, 0 s
  SIGNOFF PASS mbist_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  ok   skew over both levels at slow: 52.0 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 597.6 ps (575 to 615)
  ok   skew over both levels at fast: 48.3 ps (at most 100)
  ok   func    slow setup worst    36.3 ps ... fast hold worst 6.7 ps (every mode met)
  [INFO FLW-0966] 0 top nets over the tiles, 9 beside their signal pins
  SCAN PASS (both levels)
  XCHECK PASS
  ok   total VDD 2.117% summed over mbist_tile and mbist_top, limit 3.0%
  ok   total VSS 2.411% summed over mbist_tile and mbist_top, limit 3.0%
  targets passed

The mutants check caught 28 of 30 mutants and 20 of 20 control mutants in the tile's run
and 28 of 30 and 19 of 20 in the top's (bars 26 and 14). The survivors are the long counters
(tile 4 and 28, top 96), ``tile_busy`` of tile 2 blind to its FIFOs for one cycle, and the
crossing's ``alive`` flag, whose proof ``make alive-proof`` gives. The check lines of both
runs stand in ``signoff_mbist_tile.txt`` and ``signoff_mbist_top.txt``. ``lock`` is not
applicable in a clone that stands alone, and was run in the working checkout (LOCK PASS).
