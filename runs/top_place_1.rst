top_place_1 and top_place_2: flip-flops kept in LVT
===================================================

The first top placement (``make top-place``, with the tile's abstract from ``tile_place_1``)
ended with 7,364 of the 7,724 scan flip-flops in RVT, although the plan asks for LVT
flip-flops and the flow bars the other flavours.

Cause: the flow's floorplan step runs a timing repair (``unbuffer``, ``sizeup``, ``swap``,
``vt_swap``) before any step has read ``DONT_USE_CELLS``, and that repair moved 9,006 cells to
another threshold voltage, the flip-flops among them. The netlist out of synthesis had all
flip-flops in LVT.

::

  repair_timing ... -sequence unbuffer,sizeup,swap,vt_swap -verbose
  [INFO RSZ-0051] Resized 10179 instances: 1173 up, 0 up match, 0 down, 9006 VT

Fix: ``flow/floorplan_pre.tcl`` sets the list of barred cells before the floorplan, and the
router's list now bars ``SDFH`` and ``ICG`` cells other than LVT while it lets their drive
change.

Both runs are on the same netlist.

============================  ============  ============
Figure                        top_place_1   top_place_2
============================  ============  ============
LVT cells                     2,171         9,280
WNS setup, slow (ps)          -846          -819
TNS setup, slow (ps)          -1,869        -1,764
hold, fast (ps)               +0.2          -11
============================  ============  ============

The top misses setup by 819 ps on two paths only, both from ``rst_host_n`` to the host
outputs ``host_in_ready`` and ``host_out_valid``. They are combinational (the reset bypass
of the host reset synchronizer, an ``OA222``, then an ``AND2`` into each output) and are
held to ``set_max_delay 909`` from the reset port while the output also carries the host
link's 1.6 ns output delay, so the required time is -691 ps. This needs a change in the RTL
(a registered ready and valid) or in how the constraints bound the reset, not in the
layout. Without them the worst setup slack is +10 ps at ``scan_out[12]``, a tile chain
output that leaves the top directly, and the ``clk_host`` domain has over 1 ns to spare.

A later run of the same flow on newer RTL kept every scan flip-flop in LVT (7,724, some of
them sized up to x2 and x4), missed by the same two paths (-816 ps), and passed all 20
targets of the floorplan check (``make top-check``).

Not checked here: the tile's abstract is taken before its clock tree, so the top sees ideal
clocks inside the tiles. Routing, IR drop and flat timing are not run.
