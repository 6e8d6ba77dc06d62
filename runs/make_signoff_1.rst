make_signoff_1: make signoff from a clean checkout
==================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``a964c73`` with an
empty build folder. It synthesized and laid out both levels to GDS, checked
the committed bump feed points against the rebuilt ones, ran the whole
sign-off of the tile and then of the top, and then the project's own checks.
It took 43 min 30 s and ended with exit status 0::

  SIGNOFF PASS mbist_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mbist_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  ok   skew over both levels at slow: 81.8 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 610.4 ps (575 to 615)
  ok   skew over both levels at fast: 51.6 ps (at most 100)
  scan-sim passed: every chain of both levels shifts its pattern
  XCHECK PASS
  targets passed

``lock`` was not applicable there, because a clone outside the project's
folder has no lock to compare with; in the project's own checkout it passes.
``record`` was compared this time and passed at both levels (31 and 32
figures within 2% of runs/signoff.csv). Both levels' final DEF files came
out byte for byte equal to those of ``signoff_tile_3`` and ``signoff_top_3``,
and every figure of the flat checks repeated, so those runs stand for this
commit too.

Each whole run judges DRC on the windows that the command draws: 36 of the
tile's 126 and 240 of the top's 1,200. The markers in the rules that stock
ASAP7 blocks break too (23,929 in the tile, 423,046 in the top) are not
judged, as the command's limits for this kit say.
