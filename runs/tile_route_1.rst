tile_route_1: the tile from placement to GDS
============================================

The tile was taken through the clock tree, global and detailed routing, fill and the GDS
(``make tile-route``), and its views were written from the routed database
(``make tile-abstract``). The outline was first brought to the plan's utilization.

Outline
-------

At 54% of the synthesized area the core held 60.9% at detailed placement, because the scan
swap, taps and repair add about 14%. The floorplan now sizes the core for 47.5% of the
synthesized cells and SRAMs, and the floorplan check judges utilization on the placed
cells instead of the synthesis report.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
core (um)                   125.3 x 78.3    133.7 x 83.4
aspect ratio                1.60            1.60
utilization, detailed       60.9%           53.6%
WNS setup, detailed (ps)    +111            +145
==========================  ==============  ==============

Clock tree
----------

The SRAM clock pins are taken off before the tree is built and joined to the nearest leaf
of the register tree afterwards. LVT buffers, clock wires estimated on M5 and a skew bound
of 20 ps gave a tree of 334 buffers, four levels deep::

  [INFO CTS-0901]  Latency 185.7 - 197.5 ps, skew 11.8 ps, largest slew at a register 45.0 ps

Hold repair with a margin of 12 ps stopped at the repair's own cap of 4,022 buffers
(RSZ-0508) with 5,248 endpoints under the margin, most of them scan inputs. With a margin of
8 ps and a cap of 40% it inserted 5,107 buffers and met the margin at the fast corner.

The first clock rule asked for double width and double spacing on M5 and M6. Neither
width is in those layers' width tables (M5 allows 0.024 and then 0.12 um), so the router
wrote all 9,459 um of it at the least width, as tapers without the rule's spacing
(DRT-9973). The rule is now double spacing at the normal width, and 799 um remain tapers,
at pins.

Routing and views
-----------------

Global routing ended without overflow (264 tracks after the first routes, 2 after one extra
pass, 0 after the next), and detailed routing with no violation after ten passes.

=============================  ============  ============  ============  ============
Figure                         clock tree    global route  final         views
=============================  ============  ============  ============  ============
WNS setup, slow (ps)           +138.8        +143.0        +172.1
hold, fast (ps)                +8.0          +8.0          +6.5
cells                          23,699        24,310        24,337
utilization                    57.7%         58.3%         58.3%
router violations                                          0
register latency, slow (ps)                                              157.5 to 190.3
register latency, fast (ps)                                              90.7 to 116.0
=============================  ============  ============  ============  ============

The views' latency is the midway between early and late arrival, least to largest over the
7,606 register clock pins. The top balances its tree against it.
