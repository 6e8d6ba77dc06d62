signoff_tile_3: the tile signed off again on its rebuilt GDS
============================================================

A shared floorplan hook changed (it now sources a level's router settings,
which the tile has none of), so ``make`` rebuilt the tile from the
floorplan on. The DEF after routing and every view (LEF, Liberty, SPEF,
netlist) came out byte for byte as in ``signoff_tile_2``, but the GDS did
not, and the top's ``levels`` check and its power take the tile's own run
only on the same GDS. A partial run of the top (``--only power,ir``) showed
what a stale tile run costs: it drew no power for the tiles at all and read
1.36% and 1.44% of drop from the top's own cells alone.

``signoff run -j 8 signoff/mbist_tile.toml`` ran whole on the rebuilt tile
in 11 min 29 s and passed, with the figures of ``signoff_tile_2``::

  PASS  slack        54 of 54 items passed, 169 s
  PASS  ir           2 of 2 items passed
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===============================  ==========================================
Figure                           value
===============================  ==========================================
setup slack, SS                  +173.7 ps
hold slack, FF                   +6.8 ps
IR drop at virus power           0.270% VDD, 0.262% VSS (limit 0.6%)
worst clock slew, TT             51.5 ps (limit 60 ps)
power on the virus run           26.77 mW
===============================  ==========================================

The whole check lines are in ``signoff_mbist_tile.txt``.
