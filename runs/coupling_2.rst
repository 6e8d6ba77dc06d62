coupling_2: closing the split reading of the coupling bound
===========================================================

The coupling bound of crosstalk_1 reads every routed path three ways: with the couplings
counted once, at the bound (twice for setup at SS, not at all for hold at FF), and split
(twice on every late path and not at all on every early one). The split reading turns the
clock tree's own coupling into skew. On the layouts of release 1.1 it broke setup at the
top and flat (-25.1 ps, 55 endpoints) and hold in the tile alone (-9.5 ps, 10 endpoints),
and the tile's input ``cfg_addr[3]`` missed its 0 ps hold budget with no coupling
(-2.7 ps). In this run we found the causes on the paths that the reading names, fixed them
in the flow before global routing, and made the split reading a judged check of
``make crosstalk-bound``.

The fixes were first found on scratch layouts of commit ``8463bc1`` (release 1.1 with ECO
1 folded into the RTL) on release 1.0's top floorplan (600 x 200 um), and then checked on
the next base layout's floorplan (last section). The tile's outline, pins, limits and
constraints are unchanged.

Causes
------

**Tile.** The split hold misses are all link inputs (``cfg_addr``, ``cfg_write``,
``cfg_wdata[12]``) into the configuration registers. Their budget is 0 ps from the mean
clock arrival, so the capturing leaf's own coupling counts in full and no common path takes
it back. On ``cfg_addr[3]`` the port net ran 33 um on M4 beside ``cfg_write`` and
``cfg_addr[6]``, with 3.30 of its 5.65 fF as coupling, and the capturing clock came about
7 ps later at 2x than at 0x. The hold repair had left the path 5.0 ps, less than the 7.7 ps
that the port net's coupling alone takes away.

**Top.** On the top rebuilt from the committed tree against the fixed tile
(``build/xt_t0c``) only a few paths fail setup, and they lie on long, weakly driven nets
that lose 100 ps or more between 1x and 2x: tile 3's read-back ``cfg_rdata`` to the
configuration master (-62.6 ps at 2x, -86.3 ps split), and in other builds a 40 fF
``start`` net to capture 3 and the capture pointers into the register file. Their
neighbours are the record links and read-back buses of other tiles, which still share
tracks on M4 over 40 to 60 um. Split hold fails on 41 endpoints, nearly all
``incoming_record`` to ``merge_value`` inside bank 1's merge buffer. Its launching and
capturing leaves part high in the tree: in ``build/xt_f1`` the capturing leaf came 87 ps
later at 2x than the launching one at 0x, and only 33 ps of that came back as common path.
Once the long nets are fixed, the crossbar select paths that limited release 1.0 come back
(``build/xt_f3``, -9.2 ps split from ``g_input[0].u_input_buffer.read_slot[1]`` to
``g_bank[3].u_crossbar.out_record[93]``).

Fixes
-----

Every fix runs in ``PRE_GLOBAL_ROUTE_TCL`` (flow/global_route_pre.tcl), after the clock tree
and its repair, and is chosen by settings, so that both levels share the scripts:

=========================  ================================================================
Script                     What it does
=========================  ================================================================
flow/coupling_ndr.tcl      A spacing rule on nets named by pattern, on the links behind
                           ports or instance pins (through their repeaters) and on nets
                           with a longer half perimeter than given, and a second rule on
                           the clock nets above given registers
flow/coupling_hold.tcl     One hold repair with more clock uncertainty at the registers
                           that capture from given ports or that match given names
flow/select_repeater.tcl   Splits the high-fanout nets of the worst paths into given
                           registers. Loads on paths within 60 ps of the worst stay on the
                           driver, and the rest go behind up to four repeaters by place.
                           The repeaters are taken out again if the worst path got worse.
flow/coupling_util.tcl     Name matching and link tracing for the three
=========================  ================================================================

The rules are made with ``create_ndr`` and ``assign_ndr``. ASAP7 allows no double width on
M4 to M6 (M4 allows 0.024 um and then 0.12 um), so they set spacing only. Double spacing
keeps the adjacent track free, and four times the spacing is the first step beyond that on
M5 to M7, because three times still allows the second track.

The tile's link inputs get double spacing on M4 to M6, from the port through their input
and hold buffers (120 nets), the configuration registers' clock nets, leaf and the net
above, four times the spacing on M5 and M6 (62 nets), and their hold repair 12 ps more
uncertainty (29 registers).

At the top, double spacing on M4 to M6 goes to the record links (``rec_data``,
``rec_valid``), the read-back (``cfg_rdata``, ``cfg_rvalid``), the write data into the tiles,
the crossbar's record outputs and every net with a half perimeter over 150 um, 2,640 nets
in all. The merge buffers' registers and the ``scan_in`` ports get 12 ps more hold
uncertainty in one repair (3,300 registers), and 20 select nets into the crossbars are
split with 58 ``BUFx4``.

Clock rules on the top's merge and crossbar leaves were tried and dropped. A rule given
after the tree is built moves those leaves against the rest of the tree: with four times
the spacing on 421 leaf nets, split hold went from -4.5 to -11.8 ps, and on the whole tree
(899 nets) hold broke with the couplings counted once (-10.9 and -0.9 ps in two builds).
Clock spacing beyond the flow's double spacing needs the tree to be balanced with it, which
this run did not do.

The settings of the chosen build, as the level's ORFS settings take them::

  # tile
  PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
  COUPLING_NDR_PINS = cfg_addr* cfg_write cfg_wdata*
  COUPLING_NDR_SPACING = M4:M6 *2
  COUPLING_HOLD_PORTS = cfg_addr* cfg_write cfg_wdata*
  COUPLING_HOLD_MARGIN = 12
  COUPLING_CLOCK_SINKS = u_config.*
  COUPLING_CLOCK_NDR_SPACING = M5:M6 *4
  COUPLING_CLOCK_LEVELS = 2

  # top
  PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
  COUPLING_NDR_PINS = u_tile_*/rec_data* u_tile_*/rec_valid u_tile_*/cfg_rdata* u_tile_*/cfg_rvalid
    u_tile_*/cfg_wdata* g_bank*.u_crossbar.out_record*/QN
  COUPLING_NDR_SPACING = M4:M6 *2
  COUPLING_NDR_MIN_LENGTH = 150
  COUPLING_HOLD_SINKS = g_bank*.u_merge.*
  COUPLING_HOLD_PORTS = scan_in*
  COUPLING_HOLD_MARGIN = 12
  SELECT_REPEATER_ENDPOINTS = g_bank*.u_crossbar.out_record*

Results
-------

Tile alone, worst slack in ps, every mode alike for hold. ``build/xt0`` is release 1.0's
tile rebuilt (the same DEF to the byte) and ``build/xt`` the fixed tile:

===============  ========  ========  ===========  =======  =======  ==========
Tile             Setup 1x  Setup 2x  Setup split  Hold 1x  Hold 0x  Hold split
===============  ========  ========  ===========  =======  =======  ==========
release 1.0/1.1  +174.3    +167.9    +154.2       +3.9     -2.7     -9.5
fixed            +163.9    +123.3    +119.6       +7.2     +7.5     +3.5
===============  ========  ========  ===========  =======  =======  ==========

``cfg_addr[3]`` alone goes from +5.0, -2.7 and -9.5 ps (1x, 0x, split) to +15.5, +10.5 and
+6.0 ps, and its coupling from 3.30 to 1.36 fF (58% to 25% of the net). The tile's cell
count and area are unchanged within 0.2%, and setup keeps over 119 ps in every reading.
Sign-off's timing groups pass on the fixed tile (``signoff run ... --only timing`` on a
scratch copy of the tile's configuration that names ``build/xt``), with +171.7 ps of setup
and +7.3 ps of hold, against +179.7 and +6.6 ps for release 1.0.

Which fix moved which figure in the tile (worst of every endpoint, with the top of release
1.0):

=========================================  ========  =======  ==========  =============
Tile build                                 Setup 2x  Hold 0x  Hold split  Scratch
=========================================  ========  =======  ==========  =============
no fix                                     +167.9    -2.7     -9.5        ``xt0``
port spacing only                          +157.6    -0.2     -4.8        ``xt_ndr``
hold margin 12 ps only                     +142.9    +6.5     +1.0        ``xt_hold``
both                                       +141.5    +6.4     +0.9        ``xt_m12``
both, margin 20 ps                         +142.7    +6.9     +3.7        ``xt_m20all``
both and the clock leaves (chosen)         +123.3    +7.5     +3.5        ``xt_clk``
=========================================  ========  =======  ==========  =============

A margin of 20 ps passes the tile too, but its input buffers cost the 1.0 top 6.5 ps flat
at 2x (``u_config_master.cfg_addr[0]`` into tile 3 went to -3.6 ps), so the clock leaves
give the rest instead.

Top and flat, worst slack in ps in ``func`` (``capture`` is within 1 ps, ``shift`` keeps over
490 ps of setup and has the same hold). Top alone and flat agree but where two figures are
given (top/flat):

=============================  ===========  ===========  ===========  =====  =====  =========  ==========
Build                          Setup 1x     Setup 2x     Setup split  H 1x   H 0x   H split    Scratch
=============================  ===========  ===========  ===========  =====  =====  =========  ==========
release 1.0                    +36.3        +2.9         -23.7        +6.7   +6.3   -8.8/-7.0  ``xt0``
committed tree, no fix         +78.5        -18.7        -41.0/-49.2  +7.0   +6.2   -4.7/-0.3  ``xt_t0``
fixed tile, no top fix         +46.2        -60.9/-62.6  -84.6/-86.3  +6.6   +6.8   -4.5       ``xt_t0c``
fixed tile and top (chosen)    +92.4        +37.3        +22.3/+15.1  +6.6   +6.6   +1.7       ``xt``
=============================  ===========  ===========  ===========  =====  =====  =========  ==========

The top's couplings fall from 12.6 to 9.7 pF (21.2% to 15.6% of its capacitance), and the
top's 20 most coupled nets are no longer record links or read-back but mostly short crossbar
and merge nets on M5 (25 to 40 um, 5 to 10 fF). The top has 2,467 more cells than without
the fixes (+138 um2, 2.8% of its cell area), nearly all of them hold buffers at the merge
buffers, and no endpoint comes within 10 ps of setup in any reading.

Which fix moved which figure at the top (flat, ``func``, every build with the fixed tile):

================================================  ======  ======  =======  =====  =====  =======  ===============
Top build                                         S 1x    S 2x    S split  H 1x   H 0x   H split  Scratch
================================================  ======  ======  =======  =====  =====  =======  ===============
no top fix                                        +46.2   -62.6   -86.3    +6.6   +6.8   -4.5     ``xt_t0c``
select repeaters only (first script)              +119.0  -51.1   -67.8    +6.6   +6.8   -3.0     ``xt_tsel``
bus spacing only                                  +46.6   -3.7    -19.3    +6.2   +5.2   -3.2     ``xt_tbus``
clock leaves at merge and crossbar only           +44.7   -54.1   -68.1    +1.9   -1.0   -11.8    ``xt_tclk``
slew margin of 40% only                           +132.5  -36.9   -59.4    +6.3   +7.0   -3.6     ``xt_tslew``
bus and long nets (150 um)                        +62.0   +28.7   +16.3    +4.8   +6.1   -0.5     ``xt_b1``
bus, hold margin of 10 ps everywhere              +44.3   +34.7   +15.9    +7.2   +7.5   -3.5     ``xt_b4``
bus, long nets, merge hold 12 ps                  +93.5   +9.3    -9.2     +7.0   +7.1   +1.7     ``xt_f3``
bus, long nets (100 um), merge hold, repeaters    +39.0   +24.6   +9.3     +6.8   +6.9   +1.6     ``xt_f5``
chosen: bus, long nets, merge hold, repeaters     +92.4   +37.3   +15.1    +6.6   +6.6   +1.7     ``xt``
chosen without the long nets                      +44.0   -4.9    -21.5    +7.1   +6.7   +3.4     ``xt_a_nolong``
chosen without the bus spacing                    +105.1  -28.5   -50.4    +7.2   +6.9   +3.6     ``xt_a_nobus``
chosen without the merge hold margin              +61.4   +13.8   -0.4     -0.2   +2.0   -5.1     ``xt_a_nohold``
================================================  ======  ======  =======  =====  =====  =======  ===============

Each of the four is needed in the chosen build, since leaving any one out breaks a judged
reading. The bus spacing is the fix that matters most: alone it takes setup at 2x from
-62.6 to -3.7 ps, because it removes the read-back's neighbours. The long nets take the rest
of the 2x and split setup. The merge hold margin takes split hold, where a margin of 10 ps over the
whole top did not (-3.5 ps). The select repeaters take the crossbar select paths once the
rest is fixed (-9.2 to +15.1 ps split). The first version of the repeater script kept only
the loads of the 200 worst paths on the driver, which made the crossbar paths 30 ps worse on
placement estimates, and it is the version of ``xt_tsel`` and ``xt_b3``.

Note that the top's figures jump between builds that differ in little. Builds ``xt_f2`` and
``xt_f3`` have the same global routes and differ by 13 ps at 2x, and adding a hold margin to
``xt_b1`` cost 37 ps at 2x on a capture pointer. The chosen build was built a second time
from nothing (tile and top, ``build/xt`` against ``build/xt_f4``) and gave the same DEF and
figures, so the flow is repeatable, but a small change upstream can move a long net onto a
worse track. The split setup margin of +15.1 ps and the split hold margin of +1.7 ps should
be read with that in mind.

Global routing
--------------

The tile's spacing changes nothing measurable (first-pass overflow 318 to 335 tracks, final
6 to 4, wire length +0.2%). At the top the 2,640 spaced nets raise the first-pass overflow
from 95,402 to 131,583 tracks (11,897 to 15,422 gcell edges short of tracks) and the final
overflow from 108 to 707 tracks on 633 gcell edges, none of them short of tracks, and wire
length grows 5.2% (504,852 to 531,275 um). Detailed routing ends with no violations in every
build. With nets from 100 um the final overflow was 1,147 tracks, and the tighter floorplan
of the rework will have less room, so the spaced set should be checked there first.

Report lines
------------

From ``build/xt/xtalk/crosstalk_bound.txt``::

  scope mode          setup 1x     setup 2x  setup split      hold 1x      hold 0x   hold split
  tile  func            +163.9       +123.3       +119.6         +7.2         +7.5         +3.5
  top   func             +92.4        +37.3        +22.3         +6.6         +6.6         +1.7
  flat  func             +92.4        +37.3        +15.1         +6.6         +6.6         +1.7
  spef mbist_top: 32194 nets, 350649 coupling capacitors (701298 entries), coupling 9.732 pF, ground 52.758 pF, coupling 15.6% of the whole
  flat_func_slow: 40 nets, paths through 39 moved -172.8 to -26.6 ps; endpoints within 10 ps (below 0) at 1x 0 (0), at 2x 0 (0), split 0 (0)
  flat_func_fast: 40 nets, paths through 39 moved -68.4 to -6.6 ps; endpoints within 10 ps (below 0) at 1x 526 (0), at 0x 538 (0), split 1443 (0)
  the crosstalk bound holds in every scope and mode (bound and split judged)

From the global routing logs of ``build/xt``::

  [INFO FLW-1027] hold at 29 registers with 12 ps more margin: 7.5 ps before, 19.7 after, aimed at 16
  [INFO FLW-1021] coupling_spacing (M4:M6 *2) on 120 signal nets
  [INFO FLW-1024] coupling_clock_spacing (M5:M6 *4) on 62 clock nets
  [INFO FLW-0990] select repeaters: 20 nets split with 58 BUFx4_ASAP7_75t_R, worst setup into the endpoints 106.4 ps before, 106.4 after
  [INFO FLW-1027] hold at 3300 registers with 12 ps more margin: 5.9 ps before, 16.2 after, aimed at 16
  [INFO FLW-1021] coupling_spacing (M4:M6 *2) on 2640 signal nets

The judged reading
------------------

``make crosstalk-bound`` now fails where the bound or the split reading goes below 0 in any
scope and mode (``XTALK_JUDGED``, both by default). ``XTALK_BEFORE`` names an earlier run's
folder, and the summary then sets every reading against it. The summary also gives the
coupling totals of both SPEFs, the failing endpoints of every reading and the top's 20 nets
with the largest share of coupling.

``make crosstalk-judged-case`` runs the bound on a pair of layouts that break the split
reading and must see it fail there. Run on release 1.0's tile and release 1.1's top
(``build/mbist_top_eco1``), with one session at a time, it took 7.5 minutes::

  BROKEN tile_func hold 0x: -2.7 ps, 1 endpoints, cfg_addr[3] to u_config.request_address[3]$_DFF_P_/D
  BROKEN tile_func hold split: -9.5 ps, 10 endpoints, cfg_addr[3] to u_config.request_address[3]$_DFF_P_/D
  BROKEN top_func setup split: -25.1 ps, 55 endpoints, g_bank[1].u_merge.incoming_record[125]$_DFF_P_/QN to g_bank[1].u_merge.out_record[14]$_DFF_P_/D
  BROKEN top_func hold split: -8.8 ps, 14 endpoints, scan_in[17] to u_unload_fifo.g_slot[0].word[0]$_DFF_P_/SI
  BROKEN flat_func setup split: -25.1 ps, 55 endpoints, g_bank[1].u_merge.incoming_record[125]$_DFF_P_/QN to g_bank[1].u_merge.out_record[14]$_DFF_P_/D
  BROKEN flat_func hold split: -6.9 ps, 13 endpoints, u_unload_reader.word[1]$_DFFE_PP_/QN to g_bank[2].u_crossbar.out_record[96]$_DFF_P_/SI
  the crosstalk bound breaks in 16 judged readings (bound and split)
  the crosstalk bound failed on the split reading, as it should

The ECO's folder was removed from the build area during this run, so the case now reads
both levels of release 1.0 (``build/mbist_tile``, ``build/mbist_top``) and runs two sessions
at once. It took 1 minute 55 seconds and failed as it should::

  BROKEN tile_func hold split: -9.5 ps, 10 endpoints, cfg_addr[3] to u_config.request_address[3]$_DFF_P_/D
  BROKEN top_func setup split: -23.7 ps, 51 endpoints, g_input[1].u_input_buffer.read_slot[0]$_SDFFE_PP1P_/QN to g_bank[3].u_crossbar.out_record[81]$_DFF_P_/D
  BROKEN flat_func hold split: -7.0 ps, 13 endpoints, u_unload_reader.word[1]$_DFFE_PP_/QN to g_bank[2].u_crossbar.out_record[96]$_DFF_P_/SI
  the crosstalk bound breaks in 16 judged readings (bound and split)
  the crosstalk bound failed on the split reading, as it should

On the chosen layouts (``build/xt``) the same target ends with "the crosstalk bound holds
in every scope and mode (bound and split judged)" and exits 0.

``make crosstalk-bound-case`` still stops on the tile extracted without couplings.

Not done or not checked
-----------------------

* On the 1.0 floorplan, sign-off ran only its timing groups and ``routing``, ``antenna``
  and ``drc`` on the fixed tile (all pass, the kit has no antenna rules). Sign-off holds the spaced nets to the LEF's
  own spacing, not to the rule's, so that the rules were kept is seen only in the
  extraction (``cfg_addr[3]``'s coupling fell from 3.30 to 1.36 fF). Nothing of
  sign-off ran on the scratch tops, and neither did ``make flat-timing``, ``make
  clock-check`` or ``make hold-margin``, so the top's figures are the bound's own.
* The tile's clock rule on the configuration registers is given after the tree is built,
  as the top's was. In the tile it moved nothing else (hold at 1x +7.2 ps), but the top
  showed that such a rule can unbalance a tree.
* Split hold at the top keeps only +1.7 ps, at bank 1's merge buffer, whose leaves part high
  in the tree. A tree that reaches each merge buffer's registers from one branch would take
  this at its cause.
* The judged case now reads the main build's layouts at eight times the coupling for setup
  (``make crosstalk-judged-case``), since the next base layout passes the bound at twice.
* Glitch noise and timing windows stay out of the bound, as in crosstalk_1.

On the next base layout
-----------------------

The fixes were then laid out with the top's new floorplan (``floorplan_study_1``), the
spare cells and the bank clock merge (``hold_repair_2``). The merge buffers' hold margin
was left out there: with each bank's gates on one driver, the launching and capturing
leaves of the merge buffers share their whole tree above the bank, which takes the cause
of the split hold misses at bank 1 away. Three builds on that floorplan then broke the split
reading on paths that the 1.0 floorplan had not shown: the scan ports' nets, which run about
500 um from the south-west corner to the far tiles with a 50 ps budget in ``func``, a scan
hop between the input buffers' gates (-2.0 ps), and the unload reader's address into the
eastern capture SRAMs, about 180 um away. The scan ports and the SRAMs' address and enables
joined the spaced nets, the scan inputs' hold margin went to 35 ps, and both levels keep 6 ps
of hold margin, 2 ps over the flow's. The top of ``make_signoff_5`` (the same DEF as the
scratch build ``build/t2``) spaces 2,694 nets and reads, worst slack in ps:

==============  ========  ========  ===========  =======  =======  ==========
Level, mode     Setup 1x  Setup 2x  Setup split  Hold 1x  Hold 0x  Hold split
==============  ========  ========  ===========  =======  =======  ==========
tile, 1.1       +174.3    +167.9    +154.2       +3.9     -2.7     -9.5
tile, 2.0       +151.9    +144.2    +138.6       +7.1     +6.7     +1.7
top func, 1.1   +36.3     +2.9      -23.7        +6.7     +6.3     -8.8
top func, 2.0   +83.9     +13.8     -6.1         +7.4     +7.5     +0.1
flat func, 1.1  +36.3     +2.9      -23.7        +6.7     +6.3     -7.0
flat func, 2.0  +83.9     +13.8     -6.1         +7.1     +7.0     +0.1
==============  ========  ========  ===========  =======  =======  ==========

``capture`` reads as ``func`` within 1 ps, and ``shift`` keeps +67.0 ps of split setup. The
bound holds everywhere, and the tile passes every reading, with ``cfg_addr[3]`` above the
worst 0x hold of +6.7 ps (``cfg_addr[5]``) against its 0 ps budget. **The split reading
still breaks on one endpoint at the top and flat**, in ``func`` and ``capture``::

  BROKEN top_func setup split: -6.1 ps, 1 endpoints, u_unload_reader.read_address[3]$_DFFE_PP_/QN to u_capture_2.u_sram.u_macro/addr_in[3]

The unload reader stands in the crossbar's region on the centre line, and its address runs
about 180 um east to capture SRAM 2, spaced but unbuffered for coupling. A repeater by
place on that bus, or the address register duplicated by the eastern SRAMs, would take it;
neither was tried, so ``make crosstalk-bound`` and with it ``make signoff`` fail on it, and
the point is listed open.

The top's SPEF holds 11.000 pF of coupling against 69.138 pF to ground (13.7% of the whole,
against 18.5% in 1.0), and the tile's 1.639 pF (8.9%). The top's 20 nets with the largest
share of coupling are no longer the record links and read-back of 1.0 but the capture
banks' pointers, bank 3's crossbar outputs on their 230 um run east, the unload FIFO's
words and read multiplexer and a few host link inputs:

=========  ========  =====  =====================  ====================================================
Net        fF        Share  Layers (um)            Driven by
=========  ========  =====  =====================  ====================================================
net806     10.72     78.9%  M4 42.3                ``u_capture_2.pointer[1]``
net5498    8.71      73.1%  M4 41.9, M3 4.1        ``g_bank[3].u_merge.full_event``
net8530    10.50     71.1%  M6 49.9                unload read multiplexer (``_24100_``)
net8782    10.20     70.8%  M4 32.2, M3 7.0        ``u_capture_3.pointer[5]``
net8528    12.81     70.8%  M6 65.0                unload read multiplexer (``_24094_``)
net58      16.15     69.0%  M6 41.6, M4 32.2       ``host_in_data[21]``
net5385    20.42     68.2%  M6 86.9, M4 13.0       ``u_tile_3/scan_out[0]``
net3308    17.50     67.7%  M2 77.4                ``g_bank[3].u_crossbar.out_record[73]``
net3364    16.69     67.6%  M2 82.9                ``g_bank[3].u_crossbar.out_record[87]``
net8082    7.91      67.1%  M6 17.1, M4 15.0       ``u_unload_fifo.write_gray[0]``
net5862    10.55     66.3%  M6 38.8                ``u_registers.read_data[22]``
net8104    9.30      66.2%  M6 25.5, M4 17.8       ``u_unload_fifo.g_slot[2].word[11]``
net3073    16.41     66.2%  M6 49.7, M4 32.8       ``g_bank[3].u_crossbar.out_record[10]``
net3413    13.97     66.0%  M4 33.9, M2 25.9       ``g_bank[3].u_crossbar.out_record[104]``
net5011    21.49     65.8%  M6 71.4, M4 24.6       ``u_capture_3.pointer[1]``
_00243_    23.05     65.7%  M6 100.0               ``u_unload_fifo.g_slot[5].word[30]``
net75      5.28      65.7%  M4 29.4                ``host_in_data[8]``
net3109    15.18     65.5%  M6 34.6, M4 21.2       ``g_bank[3].u_crossbar.out_record[20]``
net3384    15.96     65.5%  M4 60.4, M6 23.1       ``g_bank[3].u_crossbar.out_record[93]``
_00293_    6.06      64.6%  M4 31.4                ``u_unload_fifo.g_slot[7].word[16]``
=========  ========  =====  =====================  ====================================================

Several of bank 3's crossbar outputs run 80 um on M2 alone, and they carry spacing from the
crossbar's register pins only, so their neighbours are each other. The full list with the
neighbours is in ``build/xtalk/crosstalk_bound.txt``.

