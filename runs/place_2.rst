place_2: both levels rebuilt from a clean build on newer RTL
============================================================

Both levels were built again from an empty ``build/`` through placement, the floorplan
checks, the equivalence checks and the pictures, in 79 s on 8 threads. The RTL had grown
since ``tile_place_1``.

==========================  ================  ================
Figure                      mbist_tile        mbist_top
==========================  ================  ================
cells after synthesis       17,040            21,338
registers                   7,602             7,786
core (um)                   125.3 x 78.3      597.8 x 197.6
scan chains                 4 x 1,900-1,901   3 x 2,500, 278
WNS setup, global (ps)      -15.6             -127.0
WNS setup, detailed (ps)    -5.5              -72.7
TNS setup, detailed (ps)    -5.5              -1,059
hold, fast (ps)             -14.0             -11.1
SLVT share                  0.0%              1.1%
floorplan check             17 of 17          20 of 20 (before two targets were added)
equivalence                 EQUIVALENT        EQUIVALENT
==========================  ================  ================

Tile: one path misses, from ``u_config.request_address[5]`` to ``u_config.cfg_rdata[5]``
(ten cells of the configuration read mux, 852 ps against 836). The next endpoint has
160 ps to spare.

::

  u_config.cfg_rdata[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  836.05  851.69  -15.65 (VIOLATED)
  u_config.cfg_rdata[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  835.98  675.97  160.01 (MET)

Top: the unload path misses by 127 ps at global placement, from
``u_unload_reader.selected_bank`` through the bank select (an ``AND2`` into buffers with a
fanout of 32, then an ``AO332`` and an ``OR5``) into every slot of ``u_unload_fifo``. The
four capture SRAMs that it selects from stand in two pairs 100 um apart, so much of it is
wire. The earlier misses from ``rst_host_n`` to the host outputs are gone with the new RTL
and constraints.

::

  u_unload_fifo.g_slot[7].word[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  841.32  968.34 -127.01 (VIOLATED)
    rebuffer3217/Y (BUFx4_ASAP7_75t_R)   fanout 32   91.72
    _24383_/Y (AO332x1_ASAP7_75t_R)                 221.09
    _24385_/Y (OR5x1_ASAP7_75t_R)                   159.22

Both are RTL paths, one register stage too deep for the layout, and they go to their
authors. The layout settings stay as they are.

Not checked: the clock tree, routing and IR drop, and sign-off's early run.
