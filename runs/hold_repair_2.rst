hold_repair_2: hold buffers by cause, and the merge buffers' clock gates
========================================================================

Of the 4,039 hold buffers in the 1.0 top (``build/mbist_top``), 2,383 sit on
the functional paths of the merge buffers, between registers that hang from
different clock gates of one bank. ``make hold-causes`` now counts the hold
buffers of any level by cause, and ``clock_merge.tcl`` gives each bank's clock
gates one driver of their own and evens out their branches. At global routing
the top then needs 1,180 hold buffers instead of 4,039, and routed it still
meets the clock targets over both levels.

Counting by cause
-----------------

``hold_causes.tcl`` loads a level's database at the fast corner in the
functional mode, the mode and corner the flow repairs hold in. Every buffer
named ``hold<n>`` is counted by the worst hold path through it: by the kind
of its endpoint (scan input, data input, SRAM input, port) and by the clock
of its two registers. Each register's clock is traced up through buffers to
the first clock gate, so a pair is within one leaf, within one gate on two
leaves, or between two gates, and pairs between gates are listed by their
launching and capturing gate. The skew column is the capture register's
clock less the launch register's, midway between early and late arrival.

The count stops with an error on a database without hold buffers, on a
cell named like a hold buffer that is none, and on a path it cannot place
in a class, so no buffer is left uncounted. ``make hold-causes-case`` runs it
on the tile's placed database and passes only if it stops there::

  [ERROR FLW-0972] no hold buffers in build/mbist_tile/orfs/results/asap7/mbist_tile/base/3_place.odb
  the hold count stopped on a database without hold buffers, as it should

Hold buffers of the routed 1.0 levels (``6_final``, with their extraction):

==========================================  =====  =====
cause                                        tile    top
==========================================  =====  =====
scan hop within one gate, two leaves          220    382
scan hop between gates                        397    327
scan hop from an input port                     8     10
functional within one leaf                      0    172
functional within one gate, two leaves         94     14
functional between gates                       32  2,413
functional from an input port                  65      0
functional from a tile output                   0      8
SRAM input                                     33    713
total                                         849  4,039
==========================================  =====  =====

No scan hop within one leaf needs a buffer. The top's functional paths
between gates are almost all inside the banks:

==============================================================  =====
launching gate -> capturing gate (top, functional)              buffers
==============================================================  =====
``u_merge.u_incoming_gate`` -> ``u_merge.g_entry[*].u_identity_gate``  600
``u_merge.u_incoming_gate`` -> ``u_merge.g_entry[*].u_merge_gate``     565
``u_merge.g_entry[*].u_identity_gate`` -> ``u_merge.u_out_gate``       415
``u_merge.g_entry[*].u_merge_gate`` -> ``u_merge.u_out_gate``          344
``u_crossbar.u_record_gate`` -> ``u_merge.u_incoming_gate``            254
``u_merge.u_incoming_gate`` -> ``u_merge.u_out_gate``                  205
all others                                                              30
==============================================================  =====

So the crossbar's ``out_record`` registers launch into the merge input
register (``incoming_record``), and that register launches into the
entries (``identity_value``, ``merge_value``), which launch into the
write-out register (``out_record``). Each is behind its own gate. Most of
these paths are a wire or one AND-OR stage: ``identity_value`` takes
``incoming_record`` as it is.

Cause
-----

The tree builder takes every clock gate for a sink of the ungated tree and
builds a small tree of its own below each. The gates of one bank stand about
70 um apart (the input gate by the crossbar at the top of the merge column,
the entry and write-out gates by the SRAM at its foot) and land on leaves of
different branches, which meet only three or four levels below the root.
Then the branches below the gates differ: the input gate drives 128
registers over the whole column through three levels, an identity gate 58
through one. The builder evens these out only coarsely, and the early-leaf
padding of ``clock_padding.tcl`` adds a buffer under some entry gates on top.
At the fast corner the entries came 11 to 13 ps after the input register and
the write-out register 16 to 23 ps after the entries (means of the worst path
through each buffer). One path from bank 0 before repair (FF, placement
estimates)::

  incoming_record[84] -> g_entry[1].identity_value[20]/D
    150.6 ^ clkbuf_3_0__f_clk_bist/Y                     last common buffer
    232.0 ^ clkbuf_leaf_4_clk_bist/Y -> u_incoming_gate  launch branch
    309.5 ^ incoming_record[84]/CLK
    365.7 ^ identity_value[20]/CLK                       capture branch, late:
            clkbuf_leaf_10 (294.2), u_identity_gate, clock_leaf_padding_0_254318
     10.0     clock uncertainty
    -18.4     clock reconvergence pessimism (only 150 ps common)
      5.9     library hold time
    about -12 ps of slack without hold buffers, so two of them

About 215 ps of each clock path is not common to launch and capture, so the
derates of the early and late arrival take about 20 ps off the hold slack in
addition to the nominal skew. Even at equal nominal arrival a plain wire from
one gate's register to another's misses hold by a few ps.

The capture SRAMs add a second, smaller cause. ``cts_post.tcl`` aims each
SRAM clock 20 ps (SS) ahead of the registers that write it, but before the
padding moves the tree under both. The SRAMs ended only 29 ps (FF) ahead of
those registers on average, against a hold time of 50 ps: 713 buffers on
378 SRAM inputs. Aimed again after the padding by the same rule, they come
44 to 46 ps ahead.

Fix
---

``clock_merge.tcl`` runs after the padding, on the top only, in three steps
per bank:

1. The bank's eleven clock gates (record, input, four identity, four merge
   and write-out) are taken off their leaves and given one ``BUFx12`` at the
   middle of their bounding box. It is tapped from the ungated tree at the
   level that keeps the bank's registers at their former mean arrival, and
   tree buffers left without loads are removed. The common point of every
   transfer in the bank is now this buffer.
2. Each gate is padded at its clock input (``BUFx2`` to ``BUFx6f``, the last
   one sized to the aim) up to the bank's latest gate, less a lead. The
   leads (``CLOCK_MERGE_LEADS``, slow corner) are 6 ps for the input gate,
   12 for the entries and 18 for the write-out gate, so each stage is
   clocked a little before the one that feeds it. Three passes, because each
   padding changes the load on the shared net. Then the shared buffer is
   padded back to the bank's former mean arrival.
3. Each capture SRAM's clock is aimed again by the rule of ``cts_post.tcl``,
   now that its write-out registers have moved.

A control run with step 3 alone (``build/hold/ctlS``) brought the SRAM
inputs from 713 to 73 buffers but left the merge paths at 2,470, so most of
the gain is from steps 1 and 2.

Result
------

Scratch builds of the 1.0 top from the main build's placement
(``build/mbist_top``, ``3_place``) with the tile's views of
``build/mbist_tile``, through global routing. ``build/hold/base`` is the flow
as it stands, and it reproduces the main build's clock-tree and
global-route summaries exactly. ``build/hold/fixF`` adds ``clock_merge.tcl``
with the settings below. The routed column is the main build's own count.

==========================================  =======  =======  =======
hold buffers of the top, by cause           routed   base     fixF
==========================================  =======  =======  =======
scan hop within one gate, two leaves            382      382      243
scan hop between gates                          327      326      297
scan hop from an input port                      10       10       12
functional within one leaf                      172      178        9
functional within one gate, two leaves           14       14        5
functional between gates                      2,413    2,408      497
- of these in the merge buffers' banks        2,383    2,378      399
functional from a tile output                     8        8       47
SRAM input                                      713      713       70
total                                         4,039    4,039    1,180
==========================================  =======  =======  =======

=================================================================  =====  =====
functional between gates (global route)                             base   fixF
=================================================================  =====  =====
``u_merge.u_incoming_gate`` -> ``u_merge.g_entry[*].u_identity_gate``  600    161
``u_merge.u_incoming_gate`` -> ``u_merge.g_entry[*].u_merge_gate``     555     34
``u_merge.g_entry[*].u_identity_gate`` -> ``u_merge.u_out_gate``       415     56
``u_merge.g_entry[*].u_merge_gate`` -> ``u_merge.u_out_gate``          345      4
``u_crossbar.u_record_gate`` -> ``u_merge.u_incoming_gate``            254    144
``u_merge.u_incoming_gate`` -> ``u_merge.u_out_gate``                  209      0
``g_input[*]`` entry gates -> ``u_crossbar.u_record_gate``               0     40
``g_input[*]`` entry gates -> ungated input buffer and crossbar         30     58
=================================================================  =====  =====

``fixF`` was then routed in detail (no violations) and finished, and its
final netlist and extraction timed flat with the tile's, by the project's
own clock and timing checks. Against the 1.0 layout:

===============================================  ===============  ===============
figure                                           1.0 (base)       fixF
===============================================  ===============  ===============
hold buffers after the clock tree / added at     2,421 / 1,618    473 / 707
global routing
placed cells                                     29,409           26,454
clock buffers                                    761 tree         720 tree, 4
                                                                  shared, 86
                                                                  padding
setup slack SS, global route                     +17.2 ps         +112.6 ps
hold slack FF, global route                      +7.3 ps          +6.9 ps
skew over both levels SS / FF, global route      47.8 / 48.7 ps   64.3 / 45.4 ps
setup slack SS, flat, func / shift / capture     +36.3 / +545.8   +126.7 / +533.2
                                                 / +37.1 ps       / +128.6 ps
hold slack FF, flat, every mode                  +6.7 ps          +6.1 ps
skew over both levels SS / FF, flat              52.0 / 48.3 ps   63.0 / 45.6 ps
farthest tile flip-flop SS, flat (575 to 615)    597.6 ps         599.6 ps
===============================================  ===============  ===============

The global-route skew figures are the top's registers and each tile's
clock pin plus the least and largest latency of the tile's views, midway
between early and late arrival, on placement estimates with the extraction
rules, as ``clock_padding.tcl`` judges them. The flat figures come from
``clock_check.tcl`` and ``flat_timing.tcl`` on the routed netlists
(``build/hold/fixF/flat``; the 1.0 column is the main build's own). The top's
own registers now spread over 62.5 ps at SS against 45.4, because each bank
is clocked in stages. The setup slack rises because the enables of the
write-out and merge gates, which set it before, are now captured later; the
worst path is a crossbar arbiter path again.

Lines from the clock-tree log of ``fixF`` (slow corner)::

  FLW-0983 bank 0: 11 gates on clock_merge_buffer_0 from clknet_5_1_0_clk_bist, 564.6 to 582.9 ps (mean 573.1), before 561.7 to 579.9 (mean 573.5), 18 padding buffers
  FLW-0985 g_bank[0].u_merge.g_entry[1].u_identity_gate.u_cell: 579.0 ps, now 571.3, lead 12.0
  FLW-0985 g_bank[0].u_merge.u_incoming_gate.u_cell: 567.1 ps, now 578.1, lead 6.0
  FLW-0985 g_bank[0].u_merge.u_out_gate.u_cell: 578.7 ps, now 564.6, lead 18.0
  FLW-0987 u_capture_0.u_sram.u_macro clock from clknet_leaf_6_clk_bist at 511.1 ps (aimed at 542.0 or earlier)

Settings of ``fixF``: ``CLOCK_MERGE_GROUP`` ``^g_bank\[([0-9]+)\]\.``,
``CLOCK_MERGE_BUFFER`` ``BUFx12_ASAP7_75t_L``, ``CLOCK_MERGE_WINDOW`` 3 ps and
``CLOCK_MERGE_LEADS`` 6, 12 and 18 ps as above. Leads of 4, 8 and 12 ps left
2,110 hold buffers, 8, 16 and 24 ps left 1,170 but a skew of 82.0 ps at SS,
and no leads 1,689. The count moves by a few hundred with small changes,
so the leads should be chosen again on the new floorplan.

What failed or went unchecked
-----------------------------

The first prototypes put the shared driver at the gates' mean position,
padded with ``BUFx2`` alone and aimed at the latest gate. One step there is
20 to 35 ps, so the gates overshot, the banks moved up to 45 ps late and the
skew over both levels reached 101.3 ps at SS. Only 8 to 20% of the hold
buffers went.

The hold margin of the tile's register inputs (the ``make hold-margin``
check, run on the routed ``fixF``) is 0.0 ps in every mode, as before.
Sign-off was not run on the new tree, and nothing here touches the tile.
The hold slack of the routed top fell 0.6 ps to +6.1 ps at FF, which leaves
3.4 ps if sign-off reads it 2.7 ps worse again.

The router's hold repair at global routing adds buffers to endpoints that
meet hold by less than its own allowance for variation. In the base run
no endpoint was under the 4 ps margin there and it still added 1,618, and
in ``fixF`` two were and it added 707.

About 400 merge-buffer hold buffers remain. The 128 registers behind the
input gate spread over 22 ps at FF along the 84 um column, which the
gate's own tree does not even out, so a gate cloned for each half of the
column would be the next step.

The study ran on the 1.0 placement; the last section gives the counts of the
next base layout.

The next base layout
--------------------

On the layouts of ``make_signoff_5`` (the top in its new floorplan, spare cells, the coupling
fixes with 6 ps of hold margin at both levels and 12 or 35 ps more at the coupled inputs,
and ``clock_merge.tcl`` with its taps held within 60 um of the shared driver,
``CLOCK_MERGE_TAP_REACH``), ``make hold-causes`` counts at the routed stage:

==========================================  ====================  ====================
cause                                       tile, 1.0 / 2.0       top, 1.0 / 2.0
==========================================  ====================  ====================
scan hop within one leaf                    0 / 5                 0 / 0
scan hop within one gate, two leaves        220 / 226             382 / 93
scan hop between gates                      397 / 397             327 / 669
scan hop from an input port                 8 / 8                 10 / 11
functional within one leaf                  0 / 0                 172 / 8
functional within one gate, two leaves      94 / 99               14 / 0
functional between gates                    32 / 34               2,413 / 451
functional from an input port               65 / 59               0 / 0
functional from a tile output               0 / 0                 8 / 3
SRAM input                                  33 / 53               713 / 740
total                                       849 / 881             4,039 / 1,975
==========================================  ====================  ====================

The merge banks' functional paths between gates took 390 buffers (input gate to identity
entries 174, merge entries to write-out 71, identity entries to write-out 65, input gate to
merge entries 62, crossbar record gate to the input gate 18), against 2,383 in 1.0. The
top's scan hops between gates rose from 327 to 669, mostly between the input buffers'
entries (205), whose gates now stand together in the crossbar's region and are clocked
from different branches. The capture SRAMs' inputs still take 740 buffers: their clocks
came 26 ps ahead of their writing registers on average at the fast corner, against the
50 ps that a fakeram input needs. The tile's count rose by 32 with its 2 ps more margin and
the coupled inputs' 12 ps.

One tap fault was found on the way. Without a limit on the tap's distance, bank 3's shared
driver was tapped on the root's padding net at the south-west corner, about 400 um away, and
the long wire moved every register below the root: the farthest tile flip-flop read 724.3 ps
flat against the padding's aim of 593 ps, and the skew over both levels 174.3 ps. With the
taps held within 60 um it read 589.7 ps and 68.6 ps (``make clock-check``).
