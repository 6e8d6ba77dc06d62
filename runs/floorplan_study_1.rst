floorplan_study_1: the top in 100,000 um2
==========================================

Release 1.0's top is 600 x 200 um, and its south band is mostly empty east of the
crossbar. The top's standard cells take about 5,000 um2 of it, so the band is sized by its
wiring, not by its cells. This study looked for an outline of at most 100,000 um2 that keeps
the mission's floorplan: tiles in a row along the north edge with channels of at most
12 um, top logic and capture SRAMs along the south edge, and the host link on the south edge
by the clock corner at the south-west. Each trial was built from synthesis to global route
(``make top-grt BUILD=build/fp``) on the released tile's views, and the chosen one to GDS.

The outline's width is the tile row's: four tiles of 135.826 um and three 10 um channels
make 573.30 um, so the core is at least that and the die at least 575.46 um wide. At
575.5 um the die may be at most 173.76 um tall. We use 575.5 x 173.7 um (99,964 um2), with
the core 1.08 um inside the die. The tiles then stand from y = 86.88 um, and the south band
is 85.8 um tall.

Turned SRAMs
------------

The plan laid the capture SRAMs (``fakeram_256x128``, 16.72 x 84 um) in one row along the
south edge, turned R270 so that their pins face north. That trial (576.0 x 173.6 um, the
SRAMs from x = 116.7 um, each merge buffer in a region above its SRAM) placed and built its
grid. The SRAM grid is M6 straps across the turned M4 rails with stacked vias, and
sign-off's grid, macros and placement checks passed on the placed trial (7 of 7, 11 of 11
and 4 of 4 items).

Pin access failed. Every signal pin of the SRAM is a 24 nm M4 square on the master's west
edge, inside the macro's M4 obstruction, which covers the whole outline. Standing, the
router reaches a pin along M4 from outside the macro. Turned, the pin lies on a horizontal
edge and M4 runs along it, so the pin can only be reached by a via from M5, and the via's
M4 enclosure runs along the edge into the obstruction. Global routing stopped before it
began, although every pin had been put on an M4 and an M5 track (the SRAMs were moved up by
32 nm and along by less than a track for that), and none of the 1,068 signal pins of the
four SRAMs had an access point::

  [ERROR DRT-0073] No access point for u_capture_0.u_sram.u_macro/rd_out[0] (fakeram_256x128).

OpenROAD's own pin access (``pin_access`` on the same placed DEF) stopped the same way. No
orientation that turns the SRAM a quarter turn (R90, R270 and their mirrors) puts its pins
on a vertical edge, so the capture SRAMs stand (R0 or MY) in every later trial.

Standing SRAMs
--------------

A standing SRAM is 84 um tall, so it fills the south band, with 1.8 um left between its top
and the tiles. It closes M1 to M4 over its whole height, and every wire that crosses it
runs on M6, about 10 tracks per um against about 44 on M2, M4 and M6 together beside it
(the global route's capacity, ``capacity:6`` against ``capacity:25`` in a 0.57 um gcell).
Where the SRAMs stand therefore decides the outline. The global route's overflow is given as
the tracks over the adjusted capacity (25% taken off every layer), summed over the gcell
edges of the final congestion report:

=====  =====================================================  ==========  =================
Trial  Arrangement                                            Overflow    Tightest area
=====  =====================================================  ==========  =================
B      pairs either side of a 100 um crossbar at the centre   22,186      151% (181, 87)
       (release 1.0's arrangement)
C      pairs centred 184 um either side of the centre         14,308      140% (122, 78)
D      SRAMs 0 and 1 facing east, west of a 120 um region     13,198      138% (523, 87)
       for the crossbar, the input buffers and the unload
       reader, SRAMs 2 and 3 as a pair at the east end
E      as D, with the unload FIFO's slots in that region,     1,294       141% (148, 87)
       and SRAMs 2 and 3 back to back by the east end
=====  =====================================================  ==========  =================

In B the buses from the western tiles to the crossbar cross SRAMs 0 and 1, where only M6
passes: the router counted 2,143 nets that must cross the crossbar area's edges, against
1,832 tracks. In C, 1,285 nets crossed SRAM 1, three times what the links alone need.
Tracing them showed the read data of SRAMs 0 and 1 (256 nets), their repair buffers, tile
0's link and the merge buffers' entries. The read data ran west because the unload reader's
128-to-32 multiplexer sits in the fan-in of the unload FIFO's slot registers, which the
placer had put beside the host corner. In D the same multiplexer still lay west of SRAM 0
(274 read-data nets over it). E puts the slot registers, and with them the multiplexer, in
the crossbar's region, and turns the eastern SRAMs so that only bank 3's output record and
read data cross SRAM 2. The overflow fell to 1,294 tracks, all on gcell edges that still
have free tracks, with 0.3% of the die above 100%.

Trial E was taken to GDS. The router left no violation after its sixth pass, and the flow's
final report read setup +35.4 ps at the slow corner and hold +5.5 ps at the fast one.
Sign-off's checks on that trial (``--only power,ir,slack,clocks,electrical,placement``):

=============  ===================================================================
Check          Trial E
=============  ===================================================================
ir             pass, 1.583% (limit 1.8%) at 153.2 mW
power          pass
slack          pass, setup +38.2 ps, hold +4.5 ps
placement      pass, die 99,964 um2
clocks         fail, clock slew 70.0 ps at an input buffer's registers (limit 60)
electrical     fail, 18 pins over the slew limit at the slow corner
=============  ===================================================================

The slew misses came from repair buffers that the router had legalized into the channels
between the tiles, which reach the band only through the gap above the SRAMs, and from
clock buffers that the legalizer kept out of the crossbar's region and stood at its edge:
one input buffer's leaf buffer stood 60 um from its registers, and in a later trial some
registers of an input buffer read 1,420 ps of clock arrival at the slow corner. The chosen
floorplan removes the rows in the channels and gives the regions up before the clock tree
(``cts_pre.tcl``), once they have placed their groups. The next trial (E with both changes,
the bank clock merge and the spare cells) passed the ``clocks`` check, and its setup at the
slow corner rose to +74.0 ps.

Grid and drop
-------------

The die has bump rows at y = 25, 75 and 125 um (three against release 1.0's four), 405 VDD
and 450 VSS feed points under the pads (``make top-power-sources``). Sign-off's ``ir`` check
needs extracted wiring, so on the placed trial it stopped (``extraction found no routed
net``), and the drop was judged on the routed trial E instead: 1.583% against the top's
1.8% at the virus power, with 153.2 mW for the level (release 1.0: 1.667% at 151.9 mW). The
grid is release 1.0's, and the capture SRAMs keep their M5 macro grid.

Choice
------

The top is 575.5 x 173.7 um (99,964 um2) with arrangement E, the capture SRAMs standing,
``die_area_um2`` at most 100,000 as a goal of the top's configuration, and the floorplan
check's die and area targets changed to match. With the spare cells, the coupling fixes of
``coupling_2`` (about 2,700 spaced nets) and the bank clock merge of ``hold_repair_2``, the
layout of ``make_signoff_5`` globally routed with 235 tracks over the adjusted capacity,
all on gcell edges with free tracks (106% at the tightest, 0.1% of the die above 100%),
and the detailed route ended with no violation. From the global route's final congestion
report::

  M6              840929        237000           28.18%             1 /  0 / 228
  Total          7027942       1147468           16.33%             3 /  1 / 235

The crossbar's outputs to banks 2 and 3 run about 230 um against about 80 um in release
1.0, and the global route's wire length grew from 502,704 um to 708,767 um.

Not checked
-----------

* The turned SRAMs were not taken further than the failed pin access, so their grid was
  judged on the placed trial only.
* The drop was not judged on a placed trial, since sign-off extracts routed wiring only.
