signoff_tile_1: first whole sign-off of the routed tile
=======================================================

``signoff run -j 8 signoff/mbist_tile.toml`` ran twice on the routed tile of
``tile_route_1``, each time whole, in 13 minutes. The first run failed five checks, of
which two were the layout's. Both were mended and the second run (``--record``) failed only
the two that the RTL and the testbench own. The check lines of the second run are in
``signoff_mbist_tile.txt``.

First run
---------

::

  FAIL  clocks       12 of 15 items passed
        fail slew/func/TT: 61.65 ps (at most 60), u_collar_1.u_pipeline.sram_address[1]$_DFF_P_/CLK; 9 of 7602 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.72314 % (at most 0.6), 5.06 mV at hold7258 (20.277, 72.63)
        fail drop/VSS: 0.71371 % (at most 0.6), 5 mV at hold2401 (20.277, 72.36)

Clock slew. The nine pins share the leaf that the SRAM clock pin of bank 1 was joined to.
That pin is 25 fF, as much as some 40 flip-flops, and the leaf's ``BUFx8`` slowed its edges.
The leaf that takes an SRAM clock pin now gets a ``BUFx12``, and the largest register clock
slew at the typical corner fell from 62.5 to 51.1 ps (51.5 ps in sign-off).

IR drop. The drop map from ``ir/VDD.voltage.csv`` (10 um squares) peaked at 5.1 mV in the
collar column east of bank 0, against about 1.5 mV over most of the core. There the rows
start after the SRAM's keep-out, the core's M5 strap at x = 17.6 um falls inside it, and the
strap at x = 23.2 um fed the rows from one side (0.27 mA through one of its M5 to M6 vias).
The core's M5 straps now stand every 2.7 um instead of 5.4 um.

Second run
----------

==============================  ==============  ==============
Figure                          first run       second run
==============================  ==============  ==============
IR drop, worst rail             0.72%           0.23%
clock slew at registers, TT     61.7 ps         51.5 ps
setup slack (ns)                +0.183          +0.174
hold slack (ns)                 +0.006          +0.007
router violations               0               0
cells placed                    24,337          24,799
utilization (sign-off)          58.8%           59.3%
power, virus (mW)               23.8            24.1
==============================  ==============  ==============

Placement, grid, LVS, equivalence, routing, DRC, the timing groups (slack, corners,
electrical, clocks, constraints) and IR pass. Open after the second run, and not the
layout's:

* ``structure``: six constant outputs (``rec_data[96]`` to ``rec_data[101]``) and 13 unread
  inputs (``cfg_wdata[20]`` and up) need an ``[[allow]]`` entry with a reason or an RTL
  change.
* ``gatesim``: 18 of 24 runs fail on the synthesized netlist as on the final one (for
  example ``CAPTURE_POINTER 0 reads 003 after 10 records`` in ``algorithms``), so the cause
  lies before the layout.

The denser M5 grid raised the tile's clock latency by about 25 ps (views: 187 to 214 ps at
the slow corner, from 158 to 190), which the top's tree absorbs.
