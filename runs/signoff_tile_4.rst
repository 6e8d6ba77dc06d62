signoff_tile_4: the tile with hold repaired at its causes
========================================================

``signoff run -j 8 signoff/mbist_tile.toml`` ran whole on the tile of commit ``7402346``
(the layouts of ``hold_repair_1``), and took 10 min 40 s. Every check passed but
``record``, whose figures had moved with the layout::

  PASS  slack        54 of 54 items passed, 388 s
  PASS  ir           2 of 2 items passed, 627 s
  PASS  mutants      2 of 2 items passed, 640 s
  FAIL  record       29 of 31 items passed, 0 s
          fail cell_area_um2: 4016.7, recorded as 4450.4 (within 89)
          fail power_mw: 26.206, recorded as 26.768 (within 0.535)

Part runs with ``--record`` (``--only placement`` and ``--only size,power``) renewed the two
figures in runs/signoff.csv. The verdict of this run stays FAIL on the record alone, and the
top's ``levels`` check in ``signoff_top_4`` read it so; ``make_signoff_3`` signs off both
levels against the renewed record.

==============================  =================  =================
Figure                          ``signoff_tile_3``  this run
==============================  =================  =================
setup slack, SS                 +173.7 ps          +179.7 ps
hold slack, FF (every mode)     +6.8 ps            +6.6 ps
placed cells                    24,799             19,542
standard-cell area              4,450.4 um2        4,016.7 um2
virus power, TT                 26.77 mW           26.21 mW
IR drop VDD / VSS               0.27 / 0.26%       0.270 / 0.262%
clock slew, TT                  n/a                34.4 ps
==============================  =================  =================

The bench of this run was the working copy while the checks of ``2cc3697`` were being
written, so its mutant figures (26 of 30, 19 of 20 control) are not taken as the bench's;
``make_signoff_3`` gives those.
