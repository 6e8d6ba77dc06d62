signoff_top_3: the top signed off
=================================

``signoff run -j 8 --record signoff/mbist_top.toml`` ran whole on the layout
of ``top_route_2`` (built from commit ``274417d``, whose layout inputs the later
commits of this landing do not change), after the tile's own run
``signoff_tile_3``. It took 37 min 14 s and passed every check::

  PASS  slack        57 of 57 items passed, 276 s
  PASS  crossings    7 of 7 items passed, 281 s
  PASS  clocks       24 of 24 items passed, 472 s
  PASS  ir           2 of 2 items passed, 996 s
  PASS  mutants      2 of 2 items passed, 1924 s
  PASS  drc          3 of 3 items passed, 2226 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every row of signoff/pending that named the top was taken out before the
run, because each miss of ``signoff_top_2`` had a fix in this layout.
``--record`` wrote the new figures to runs/signoff.csv, so ``record`` was
not compared in this run.

==================================  ===================  ===================
Figure                              ``signoff_top_2``    ``signoff_top_3``
==================================  ===================  ===================
setup slack, SS                     -23.5 ps             +118.9 ps
hold slack                          +4.7 ps              +4.0 ps
worst clock slew, TT                70.2 ps              44.1 ps
IR drop, VDD                        2.256%               1.453%
IR drop, VSS                        2.183%               1.504%
power on the virus run              159 mW               155.8 mW
cells (flow's final report)         47,074               36,511
crossings                           6 of 7               7 of 7
==================================  ===================  ===================

The worst drop is now at the tiles' centres, 10.2 mV at ``u_tile_1`` on VDD
and 10.5 mV at ``u_tile_0`` on VSS. The top's own cells read up to 1.37% on
VDD beside the crossbar at x = 370 um, where the south band's lower grid
feeds the densest logic.

The project's checks on this layout:

- ``make clock-check``: insertion to the farthest tile flip-flop 610.4 ps at
  SS (575 to 615), skew over both levels 81.8 ps at SS and 51.6 ps at FF.
- ``make flat-timing``: every mode at SS and FF met, worst setup +96.2 ps
  (func and capture, SS) and worst hold +6.7 ps (FF, inside ``u_tile_1``).
- ``make scan-sim``: every chain of both levels shifts its pattern, after
  the trace learned that ``CKINVDC`` cells are inverters (timing repair had
  put pairs of them on four scan inputs of tile 2).
- ``make xcheck``: no control output unknown after reset.
- ``make targets``: all met. At 1.25 times the virus power the top reads
  1.817% on VDD and 1.880% on VSS (share 2.25%), both levels summed 2.154%
  and 2.207% (limit 3%). SLVT is 0.7% of the 135,707 placed cells.

Weaknesses left: the mutants check passed at its bars with 26 of 30 caught
at the top and 16 of 20 control mutants, and the survivors are listed in
the README. The whole check lines are in ``signoff_mbist_top.txt``.
