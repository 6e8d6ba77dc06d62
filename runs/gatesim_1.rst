gatesim_1: planted faults lost in the flattened tile netlist
=============================================================

The first whole sign-off of the tile (``signoff_tile_1``) failed 18 of 24
gate-level runs, on the synthesized netlist as on the final one, while every
RTL run passed, also from random start states. The failing runs were those
that compare records with planted faults; the forced-fail runs passed::

  BENCH FAIL [3103.370 ns] algorithms: MATS, MATS+, MATS++ and March X:
    CAPTURE_POINTER 0 reads 003 after 10 records
  BENCH FAIL [3339.370 ns] algorithms: ... capture bank 0 lacks tile 0 bank 0
    address 5 algorithm 0 element 1 operation 0 background 0 merges 0 stamp 266

Cause: the gate-level run flattens each tile, and its macros become escaped
names such as ``\u_u_collar_0.u_sram.u_macro``. The SRAM models looked for
the planted instance text ``u_tile_0.u_collar_0.`` as one piece of their
path, found none, and planted nothing, so the tiles made no records for those
cells.

Fix: the fault package matches each dot-separated part of the text in order
within the path (``instance_matches``), and every model uses it. The RTL and
the layout did not change.

=====================================  ==========  ==========
``signoff ... --only gatesim``, tile   before      after
=====================================  ==========  ==========
runs passed                            6 of 24     24 of 24
=====================================  ==========  ==========
