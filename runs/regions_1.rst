regions_1: merge buffers beside their SRAMs, host logic at the corner
=====================================================================

With the macros and pins alone, global placement put the host logic near the centre of the
south band and two of the four merge buffers on the crossbar's side of their capture SRAMs,
away from the columns that the SRAM pins face. Centroids of the cells at detailed placement
(um):

========================  ==============  ==============
Cells                     no regions      regions
========================  ==============  ==============
``u_packet_engine``       (253, 18)       (96, 26)
host reset synchronizer   (203, 3)        (100, 12)
merge buffer, bank 0      (227, 81)       (211, 39)
merge buffer, bank 1      (258, 78)       (226, 39)
merge buffer, bank 2      (338, 74)       (374, 39)
merge buffer, bank 3      (376, 86)       (389, 38)
========================  ==============  ==============

The columns span x = 205 to 231 and 369 to 395 um, the host corner x = 1 to 101 um.

Fix: ``flow/mbist_top/regions.tcl`` makes three inclusive regions after the macros are
placed: one column between each pair of capture SRAMs for their two merge buffers
(``MERGE_PATTERN`` picks the cells and the bank), and a 100 x 40 um corner region
(``HOST_CORNER_SIZE``) for every ``clk_host`` register and the reset synchronizers, found by
clock and by cell type. A first corner region that reached the first SRAM (183 um wide)
still let the host logic gather at its east end (x = 158 um), so it was cut to the width of
the host pins and some margin.

==============================  ============  ============
Figure, detailed placement      no regions    regions
==============================  ============  ============
WNS setup, slow (ps)            +38.3         +23.4
TNS setup, slow (ps)            0             0
hold, fast (ps)                 -13.7         -7.6
overflow at global placement    0.099         0.093
==============================  ============  ============

The top's RTL changed between the two runs (21,257 against 21,563 cells). The worst paths
now end on the merge buffers' output registers (``g_bank[1].u_merge.out_record[46]``,
+23 ps), inside their columns. The floorplan check gained a target, ``regions_held``, which
holds every member of a region inside it and requires the three regions; it passed.

With the wide corner region, the reset from the corner to the far tile missed
(``u_tile_3/rst_bist_n``, -63 ps on the port's ``set_max_delay``), as did the scan inputs of
tiles 2 and 3 in the functional mode (-85 ps). Neither missed in the final run, but both
cross the die from the south-west corner and will need watching after the clock tree.
