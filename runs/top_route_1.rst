top_route_1: merge columns that hold their own logic
====================================================

The first global routing of the top, on the routed tile's views, did not close::

  [INFO GRT-9038] Overflow of the first routes: 155674 tracks on 36008 gcell edges, 22855 edges short of tracks.
  [INFO GRT-9038] Overflow: 25188 tracks on 18043 gcell edges, 2 edges short of tracks.
  [WARNING GRT-1285] 3567 nets must cross the edge of the area from (365.9, 0.0) to (396.7, 84.4) um,
    but at these settings the router counts 2854 tracks across it

The repair then chased the detours, and global routing ended with 61,711 cells and
-678 ps of setup slack. A map of the overflow put it in and around the two merge columns,
and none in the tile row or the east of the die.

Cause
-----

The area of GRT-1285 is the east merge column. Counting the nets that cross its edge by the
cells at each end gave 3,454, and almost all join a merge register inside to an unnamed gate
outside (573 to ``INVx1``, 403 to ``OAI21x1``, 296 each to ``OA331x1`` and ``OA332x1``).
The region took the cells that ``MERGE_PATTERN`` names, but synthesis names only registers
and clock gates after their module. The merge logic was left free, the placer put it north
of the column, and each entry bit crossed the column's edge twice.

Fix
---

``regions.tcl`` now adds to each merge column the logic in the fan-in of its merge
registers and of its SRAM's inputs, up to registers, macros, ports and nets of more than 32
pins, where that logic feeds one bank only. That took in 5,099 gates. A plain global route
of the new clock tree database then closed at once (77 tracks over the adjusted capacity,
all with free tracks), and so did the flow's.

=============================  ==============  ==============
Figure, global route           before          after
=============================  ==============  ==============
overflow (tracks)              25,188          0 short, 216 over adjusted capacity
cells                          61,711          43,959
WNS setup, slow (ps)           -678            +49.7
hold, fast (ps)                -20.7           +8.1
=============================  ==============  ==============

Detailed routing then ended with no violation. The reset path from ``rst_bist_n`` into the
merge heads missed by 145 ps at detailed placement, because the reset gates now stand in the
far column. The repair after the clock tree closed it.
