scan_order_1: chains that start and end by their pins
=====================================================

The first chain order cut a clock's flip-flops into bands of equal count from west to east
and walked each band row by row from the south. Every chain then ended at the north end of
its band, far from its ``scan_out`` pin, and the functional mode, which keeps the scan ports
on the link's budget, missed at the top:

::

  g_input[3].u_input_buffer.ready_copy$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  114.13
  load_slew5745/Y ... load_slew5751/Y (seven BUFx2_ASAP7_75t_R)         630.55
  scan_out_buffer_18/Y (BUFx4_ASAP7_75t_R)                              833.68
  scan_out[18] (output)                 679.00  834.52 -155.52 (VIOLATED)

The chain of bit 18 ended in the east of the south band, about 400 um from the pins at the
south-west corner. ``scan_out[10]``, which leaves tile 2 and crosses the top, missed by
57 ps for the same reason inside the tile.

Fix: seen from the clock's scan pins, the flip-flops are now cut into sectors of equal
count, one a chain, and each chain runs out through one half of its sector and back through
the other, ring by ring (rings 1.08 um wide, alternating in direction). Each chain now
starts and ends next to its pins. The stitch logs each chain's length from pin to pin.

==============================  ============  ============
Figure, detailed placement      before        after
==============================  ============  ============
tile WNS setup, slow (ps)       +89.0         +85.8
tile worst scan_out (ps)        +114.6        above +101
top WNS setup, slow (ps)        -155.5        +38.3
top scan_out[18] (ps)           -155.5        met, not in the worst 10
top scan_out[10] (ps)           -56.7         +52.1
==============================  ============  ============

The tile's netlist was the same in both runs. The top's RTL changed between them
(21,338 against 21,257 cells), which does not touch the scan paths. The chains measure
2,064 to 2,299 um from pin to pin in the tile, and 3,929 to 4,267 um in the top's
``clk_bist`` chains. The floorplan checks passed (19 and 22 targets) and both placed
netlists were proved equal to the RTL.
