eco_2: ECO 2 on the routed 2.0 top, metal only, and its sign-off
=================================================================

ECO 2 adds ``TOP_STATUS`` [8], drop seen, to the routed top of release 2.0
with spare cells that 2.0 already placed. The function side (patches,
bench, the failing run on the 2.0 RTL, coverage and mutants) is in
``eco_2_function``. This record covers the layout stage, ``make
eco-layout``, and the checks of the ECO'd top, made at commit ``1e15ce7``
on the start database that ``make top-route`` builds from 2.0's scripts
(DEF sha256 ``102ef381...``, the released one). The stage takes under four
minutes and gives the same DEF on every run.

Where the term goes
-------------------

``read_data[8]``'s ``D`` is a NOR2 of the reset leaf ``net4301`` and an
AND4 (``_31674_``) of the mux groups' complements, so synthesis merged the
register's synchronous reset into the mux's last gate. Its input D comes
from an AND5 that carries the capture pointers' full flags. We read the
slack at every input of the last gates on 2.0 before choosing (``make
eco-mux-slack``, func, couplings once and split):

==============================  =============  =============  ===========
Pin                             setup SS, 1x   setup, split   hold FF, 1x
==============================  =============  =============  ===========
``read_data[8]`` D              +149.5 ps      +84.8 ps       +55.1 ps
AND4 A (counters 1, 2, 3)       +247.3 ps      +184.1 ps      +57.1 ps
AND4 B (counters 0, 8)          +305.4 ps      +242.6 ps      +58.8 ps
AND4 C (counters 9, 11)         +218.6 ps      +152.0 ps      +55.1 ps
AND4 D (AND5, pointers)         +149.5 ps      +84.8 ps       +75.9 ps
AND5 D (pointer full flags)     +190.1 ps      +111.4 ps      +119.4 ps
==============================  =============  =============  ===========

The term goes in at AND4 B, which has the most slack and carries none of
the pointer read-back runs. It gates that input with two spares
(``OAI21`` with ``A2`` tied, and an inverter), so the AND4 output falls and
the bit reads 1 when the term is true. The term carries its own reset from
``net4301``, the leaf of the selected reset after the reset synchronizer's
test-mode select that already feeds ``read_data[8]``'s NOR2.

Spares taken
------------

Ten spares of clusters 13, 28 and 38, with every other cell, place and fill
of 2.0 kept. The distance is from each pin to the nearest other pin of its
net, cell origin to cell origin.

===================  =======  ============  =====================================  =========================
Spare                Cluster  Place (um)    Function                               Reach of its pins (um)
===================  =======  ============  =====================================  =========================
``spare_13_sdfh``    13       362.7, 71.8   ``drop_seen`` (``QN`` its complement)  CLK 0.8, D 1.3, SE 3.2
``spare_38_nand2``   38       391.8, 84.2   held step 0 or 1                       A 28.4, B 25.0
``spare_38_oai21``   38       392.9, 84.2   held step 2 or 3 (``A2`` tied)         A1 40.1, B 30.5
``spare_38_nor2``    38       392.1, 83.7   no held step                           Y 39.9
``spare_13_aoi21``   13       363.8, 72.1   next state with clear                  A1 39.9, B 5.7
``spare_13_nor2``    13       363.5, 72.1   register address 0x00                  A 4.3, B 4.3
``spare_28_nor2``    28       394.6, 55.4   ``drop_seen`` out of reset             A 47.6, B 23.4, Y 48.2
``spare_13_nand2``   13       363.1, 72.1   read term, inverted                    B 48.2
``spare_13_oai21``   13       364.2, 72.1   counter side and no term, inverted     A1 12.0
``spare_13_inv_0``   13       362.4, 71.5   counter side and no term               Y 12.3
===================  =======  ============  =====================================  =========================

Cluster 13 stands in the read mux beside the counters, and its flip-flop is
on the ungated leaf of ``snapshot_copy[4]`` and ``[6]``. The register's
next state needs three NOR-type gates and the read term one more than a
cluster holds, so the held steps' gates come from cluster 38 (28 um east)
and the reset gate from cluster 28 (39 um south-east). The stage writes
the list (build/mbist_top_eco2/layout/spares_taken.txt). The register
joins chain 17 between ``snapshot_copy[4]`` and ``[6]`` of its own leaf,
1.9 um of scan wire, with ``SE`` from ``scan_en_tree_0_3486358``
(scan_chains.json).

Arrangements
------------

Three arrangements were judged. The first is the only one that changed
cells, the other two the routing.

1. The address decode NOR2 in cluster 39, 30 um west of the decode nets.
   The judgement before routing read -10.5 ps of split setup from
   ``command_header[6]`` to ``u_config_master.response_status[0]``,
   because the decode net ``net5666`` also drives the command response's
   decode. That judgement estimated every patch net as a star from its
   driver, which also overstated ``net5666``'s own load (45.6 fF). The
   estimator now keeps the extracted tree of a net that only gains a pin
   and hangs the new pin on a branch, and the NOR2 moved into cluster 13,
   4 um from the decode nets, with the reset gate taken from cluster 28.
   The judgement then read +3.5 ps split setup and +1.9 ps split hold, as
   2.0.
2. Routed on M2 to M7. Sign-off's checks passed, but the coupling bound's
   split reading fell to +0.9 ps setup and +0.7 ps hold: a held step's net
   ran 24 um on M6 beside the clock trunk ``clknet_3_1__f_clk_bist``
   (2.5 fF), which delayed capture SRAM 3's launch clock by 2.7 ps.
3. Routed on M2 to M4, below the clock tree's M5 to M7. The split reading
   is that of 2.0 again, +3.5 ps setup and +1.9 ps hold. This is the ECO.

At twice the coupling the top's setup falls from +37.6 to +22.5 ps on the
command response path, because ``net5666`` was routed anew on M3 and M4
instead of M6 (73.2 um, 8.0 fF of coupling against 5.6). The bound holds.

Routing
-------

The 24 patch nets are the 10 new ones, the tie nets of clusters 13, 28 and
38, and 11 nets of 2.0: the four held steps' ``QN`` nets, the clear leaf
``net5849``, the reset leaf ``net4301``, the decode nets ``net5666`` and
``_10496_``, and ``scan_en_tree_0_3486358``, which gain a pin, and
``_18334_`` (AND4 B's old driver) and ``_06794_`` (the cut scan hop), which
change one. They were routed alone in a scratch database in which every
other net's wiring near them is fixed special wiring, with 0 violations,
and spliced into the edited DEF. The spliced design has the start
layout's 3 wiring faults (loops on M1 in two clock leaves and a clock merge
net, the same in 2.0) and no other, and 0 router violations.

The patch's wiring is 561.7 um: 9.5 um on M2, 178.3 on M3 and 373.9 on M4,
with 159 V1, 198 V2 and 217 V3 cuts (build/mbist_top_eco2/patch_report.tsv).
The old wiring of the 11 nets of 2.0 (234.7 um) is gone, and four of them
had wires above M4 (``net5666``, ``net5849``, ``net4301`` and the scan
enable), so the masks that change are V1, M2, V2, M3, V3 and M4 (wires
drawn and removed) and V4, M5, V5, M6, V6 and M7 (wires removed only).
M1, M8, M9 and the base layers are those of 2.0. Sign-off's ``frozen``
check found no change to ports, placement, base layers, pins, pin order,
outline or clock tree, and none on any layer outside the 24 nets.

Sign-off
--------

signoff/mbist_top_eco2.toml includes the top's locked limits, reads
build/mbist_top_eco2 and the patched bench, and has the goals of no cell
added, removed, moved or resized and at most 36 nets rerouted (24 and half
again). The first whole run passed every check but ``record``, which had
no row yet; while it ran, make rebuilt the ECO's folder once more (the
same DEF), so only the second run counts. The run with ``--record``
(goals: 0 cells added, removed, moved and resized, 24 nets rerouted)::

  PASS  slack        57 of 57 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  frozen       17 of 17 items passed, 128 s
  PASS  bench        16 of 16 items passed, 225 s
  PASS  rtl          6 of 6 items passed, 246 s
  PASS  gatesim      24 of 24 items passed, 259 s
  PASS  ir           2 of 2 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 727 s
  PASS  drc          3 of 3 items passed, 967 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Before and after
----------------

2.0's top is ``signoff_top_6`` (sign-off) and its flat figures ``make
flat-timing``; the ECO'd top is this run, ``make eco-flat-timing``,
``eco-clock-check`` and ``eco-crosstalk-bound`` on build/mbist_top_eco2.

=================================================  ====================  ====================
Figure                                             2.0                   ECO 2
=================================================  ====================  ====================
top setup at SS, func / shift / capture            +88.4 / +278.4 /      +88.4 / +278.4 /
                                                   +88.4 ps              +88.4 ps
top hold at FF, every mode                         +7.1 ps               +7.1 ps
flat setup at SS, func / shift / capture           +76.1 / +271.5 /      +76.1 / +271.5 /
                                                   +76.3 ps              +76.3 ps
flat hold at FF, every mode                        +7.1 ps               +7.1 ps
coupling bound, flat split setup / hold            +3.5 / +1.9 ps        +3.5 / +1.9 ps
coupling bound, flat setup at 2x / hold at 0x      +37.6 / +7.0 ps       +22.5 / +7.0 ps
``read_data[8]`` D, setup SS 1x / split            +149.5 / +84.8 ps     +145.9 / +76.4 ps
``read_data[8]`` D, hold FF                        +55.1 ps              +55.4 ps
AND4 B's counter side (OAI21 A1 after), split      +242.6 ps             +181.2 ps
``drop_seen`` D, setup SS 1x / split, hold FF      none                  +330.3 / +251.7, +47.0 ps
new scan hops, shift hold FF, into and out of it   none                  +16.0 and +39.8 ps
insertion to the farthest tile flip-flop, SS       589.5 ps              589.6 ps
skew over both levels, SS / FF                     67.4 / 41.4 ps        67.4 / 41.4 ps
static drop, VDD / VSS                             1.516 / 1.586%        1.516 / 1.586%
virus power                                        151.9 mW              151.9 mW
top cells: design / spares                         28,420 / 400          28,430 / 390
=================================================  ====================  ====================

The read term's own path, from the reset synchronizer through the reset
leaf and four spares into AND4 B, has 138.5 ps in the split reading. The
counter side of AND4 B lost 61 ps to its two new gates and keeps 181.2 ps.

The project's checks on build/mbist_top_eco2 passed: ``eco-clock-check``,
``eco-flat-timing``, ``eco-tile-exposure`` (0 top nets over the tiles, 31
beside their pins), ``eco-scan-sim`` (chain 17 traced with 2,546
flip-flops, in phase, 1 inserted; every chain of both levels shifted),
``eco-xcheck``, ``eco-targets``, ``eco-crosstalk-bound`` (both readings),
``eco-spare-check`` (the ten taken spares count as design cells: 390
spares, 1.37% of 28,430 cells, 47 clusters, 0 faults) and
``eco-hold-causes`` (2,008 hold buffers, as 2.0). Both bad cases fail as
they should: with ``spare_13_sdfh`` left off the list, the spare check
fails it as an untied, wired spare that may be on a chain, and the scan
trace as a spare on chain 17. The top's spares left are 390 in 47
clusters, 23 of them with a flip-flop; the tile's 216 in 24 clusters are
unchanged.

Not checked: glitch noise on the patch's nets (no noise engine here), and
the term's test-mode behaviour beyond the scan shift simulation and the
capture mode's timing, since both equivalence checks hold ``test_mode`` at
0. The picture of the patch's region is doc/images/mbist_top_eco2_patch.png
(``make eco-image``).
