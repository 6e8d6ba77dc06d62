crosstalk_1: a bound on coupling's delay in both levels
=======================================================

The top's router settings turn the router's crosstalk repair off, and release 1.0 was
signed off without a crosstalk analysis. We have no noise engine, so this run bounds what coupling can do to delay on the layouts of release 1.0
(``build/mbist_tile`` and ``build/mbist_top``, read as they lie). ``make crosstalk-bound``
(flow/crosstalk.mk) extracts both routed databases with their coupling capacitors kept and
times each level alone and both flat in every mode, with the couplings read three ways:

* once, as in sign-off and ``make flat-timing`` (the nominal figures),
* at the bound: twice for setup at the slow corner (both sides of a coupling switching
  against each other) and not at all for hold at the fast corner (both switching together),
* split: twice on every late path and not at all on every early one. Here the capturing
  clock of a setup check, and the data of a hold check, are read early, so coupling on the
  clock tree turns into skew. The bound's single factor moves launch and capture together.
  The split reading is the stricter one, and it is reported but not judged.

OpenSTA's ``read_spef -coupling_reduction_factor`` turns each coupling into ground
capacitance on both of its nets, scaled by the factor. Each session defines three corners on
the same libraries and reads the SPEFs once for each, so all three readings come from one
load. The flat run is the one of flow/flat_load.tcl, with the tile's SPEF read under each of
the four instances (``read_spef -path``). The top alone sees each tile through its Liberty
view, which was written with the couplings counted once, so only the flat run bounds the
tiles' own wires in the top.

Extraction
----------

The extraction uses the flow's rules (``rcx_patterns.rules`` through flow/parasitics.tcl)
and the extractor's default coupling threshold, on each level's ``6_final.odb``. Loaded
with the level's libraries and constraints, as in the flow's final report, it gives the
flow's own ``final.spef`` back, but for the last digit of a value on 23 lines of the top's
and 48 of the tile's. Without them the extractor cut the top's wires into 606,409
pieces against 468,952, and flat setup read 38.7 ps against 36.3 ps, so the script loads
them. Each coupling is listed under both of its nets in the SPEF.

==========  ======  ===================  ==========  ==========  =======================
Level       Nets    Coupling capacitors  Coupling    Ground      Coupling share of total
==========  ======  ===================  ==========  ==========  =======================
mbist_tile  19,831  80,843               1.510 pF    16.914 pF   8.2%
mbist_top   30,631  320,603              10.853 pF   47.770 pF   18.5%
==========  ======  ===================  ==========  ==========  =======================

Seen from the nets, where a coupling counts on both, it is 31% of the top's net capacitance
and 15% of the tile's. The clock nets of the top, which have double spacing, have 10.5% of
their 4.0 pF as coupling.

Result
------

Worst slack in ps (summary in ``build/xtalk/crosstalk_bound.txt``):

===========  =======  ===========  ===========  ==========  ==========
Level        Mode     Setup SS 1x  Setup SS 2x  Hold FF 1x  Hold FF 0x
===========  =======  ===========  ===========  ==========  ==========
tile         func     +174.3       +167.9       +3.9        **-2.7**
tile         shift    +4,771.6     +4,768.6     +3.9        **-2.7**
tile         capture  +174.3       +167.9       +3.9        **-2.7**
top          func     +36.3        +2.9         +6.7        +6.3
top          shift    +545.8       +494.1       +6.7        +6.3
top          capture  +37.1        +2.9         +6.7        +6.3
both, flat   func     +36.3        +2.9         +6.7        +6.3
both, flat   shift    +545.8       +494.1       +6.7        +6.3
both, flat   capture  +37.1        +2.9         +6.7        +6.3
===========  =======  ===========  ===========  ==========  ==========

The nominal flat figures are those of ``make flat-timing`` in the project README (+36.3,
+545.8 and +37.1 ps setup, +6.7 ps hold). The tile alone reads a little below sign-off's
+179.7 and +6.6 ps, because this run takes the tile's constraints as they are, while
sign-off sets its own port drivers and loads. The top alone reads the flat figures, because
its worst paths lie in the top.

**The bound holds for setup everywhere and for hold at the top and flat.** Setup at the slow
corner with twice the coupling keeps +2.9 ps at the top and flat in ``func`` and
``capture``, on a merge-buffer path in bank 1
(``g_bank[1].u_merge.g_entry[2].identity_value[55]`` to ``g_bank[1].u_merge.out_record[14]``),
and 17 endpoints come within 10 ps. Hold at the fast corner without coupling keeps +6.3 ps
at the top and flat. **It breaks hold in the tile alone**, by 2.7 ps on one endpoint in
every mode.

Split, which is not judged, breaks at the top and flat:

===========  ==============================  ==============================
Level        Setup SS, split                 Hold FF, split, every mode
===========  ==============================  ==============================
tile         +154.2 (+4,757.0 in shift)      -9.5, 10 endpoints
top          -23.7, 51 endpoints (func)      -8.8, 14 endpoints
both, flat   -23.7, 51 endpoints (func)      -7.0, 13 endpoints
===========  ==============================  ==============================

In ``capture`` split setup fails on 49 endpoints at the top and 50 flat, with the same worst
path, and in ``shift`` it keeps +493.9 ps.

The factor was checked to move the figures. Each session reads the wire capacitance of the
20 nets with the largest share of coupling (flat: the top's 20 and tile 0's 20) at 1x and at
the bound, and the worst path through each. Every listed net changed, and the worst path
through 18 of the top's 20 lost 36 to 165 ps of setup slack at 2x (``_08786_``, tile 2's
``cfg_rdata[22]``, has 11.0 fF at 1x and 19.7 fF at 2x, and its path loses 103.5 ps). At
0x the same paths lost 11 to 70 ps of hold slack. The other two
(``cfg_wdata[23]`` to tiles 1 and 2) carry no timed path in either run.

Nets with the most coupling
---------------------------

The top's 20 nets with the largest share of coupling in their total capacitance, among the
nets whose extracted capacitance (wire and coupling, pins left out) is at least 5 fF, from
``build/xtalk/mbist_top_coupled.tsv``. A net is named by the logic that drives it, through
its buffers and inverters, so a buffered signal can appear twice (``cfg_rvalid`` of tile 2,
``cfg_wdata[23]``). Lengths are routed microns, and
neighbours are the nets they couple to most, with the coupling in fF.

=======  ==================================  ==========  =====  ================  ======================================================
Net      Signal                              Total (fF)  Share  Layers (um)       Main neighbours (fF)
=======  ==================================  ==========  =====  ================  ======================================================
_08786_  tile 2 ``cfg_rdata[22]``            11.02       79.1%  M4 48.2           tile 1 ``rec_data[120]`` 3.06, ``[106]`` 2.61
_08776_  tile 2 ``cfg_rdata[12]``            6.18        79.0%  M4 24.6           tile 2 ``cfg_rdata[29]`` 1.40, ``cfg_wdata[24]`` 1.29
net3105  tile 2 ``cfg_rdata[30]``            11.75       77.8%  M4 45.5           tile 2 ``cfg_rdata[22]`` 3.03, ``[20]`` 2.45
_08551_  tile 0 ``rec_data[81]``             7.58        77.6%  M4 38.6           tile 0 ``rec_data[34]`` 3.89, ``[104]`` 1.33
_03611_  config ``response_data[29]``        5.83        77.4%  M4 20.4           tile 0 ``rec_data[62]`` 2.26, ``[21]`` 2.26
net1050  ``cfg_wdata[23]`` to tile 2         7.91        76.4%  M4 40.3           tile 2 ``cfg_rdata[10]`` 4.52, ``[6]`` 1.30
net1567  tile 2 ``cfg_rdata[20]``            10.92       75.4%  M4 43.5           tile 2 ``cfg_rdata[30]`` 2.45, ``cfg_addr[4]`` 1.44
net1541  tile 2 ``cfg_rvalid``               9.77        75.2%  M4 43.4           tile 0 ``rec_data[109]`` 2.67, tile 1 ``[60]`` 2.62
_14232_  bank 2 crossbar ``out_record[17]``  9.45        75.2%  M5 34.4           bank 2 ``out_record[26]`` 3.44, ``[9]`` 2.77
_08179_  capture 2 SRAM ``rd_out[0]``        6.12        74.2%  M4 22.8           capture 2 ``rd_out[47]`` 1.87, capture 3 ``[12]`` 0.93
_08574_  tile 0 ``rec_data[104]``            10.08       74.0%  M4 55.7           tile 0 ``rec_data[118]`` 5.44, ``[81]`` 1.33
_08774_  tile 2 ``cfg_rdata[10]``            10.63       73.5%  M4 58.9           ``cfg_wdata[23]`` 4.52, tile 2 ``cfg_rdata[7]`` 1.11
net1453  tile 0 ``rec_data[80]``             14.52       73.5%  M4 57.3           tile 0 ``rec_data[3]`` 4.95, ``scan_en`` 4.04
_08788_  tile 2 ``cfg_rdata[24]``            10.40       73.4%  M4 49.6           tile 1 ``rec_data[120]`` 3.17, tile 0 ``[52]`` 1.92
net1047  ``cfg_wdata[23]`` to tile 1         17.70       73.4%  M6 61.9           ``cfg_wdata[16]`` 4.30, tile 1 ``rec_valid`` 1.98
_17944_  bank 3 crossbar ``out_record[82]``  10.04       73.4%  M6 37.0           bank 3 ``out_record[92]`` 3.80, bank 2 ``[63]`` 2.83
_08475_  tile 0 ``rec_data[5]``              10.76       72.9%  M4 14.2, M6 31.0  tile 0 ``cfg_rdata[28]`` 1.58, ``[12]`` 1.53
_08780_  tile 2 ``cfg_rdata[16]``            12.73       72.9%  M4 59.4           ``cfg_wdata[30]`` 4.15, tile 1 ``rec_data[66]`` 1.97
_08761_  tile 2 ``cfg_rvalid``               17.01       72.7%  M2 29.1, M4 43.6  tile 2 ``cfg_rdata[23]`` 2.11, ``[22]`` 2.02
_03767_  bank 1 crossbar ``out_record[25]``  5.92        72.7%  M4 20.1           ``scan_en`` 2.20, bank 1 ``out_record[80]`` 2.10
=======  ==================================  ==========  =====  ================  ======================================================

The layer column gives the main runs. Every net also has up to about 6 um on M2 and M3 at
its ends. Bank 3's ``out_record[82]`` and its neighbours are named by the register they feed.
As expected, the list is made of the buses between the tiles and the south band: the record
links (``rec_data`` from each tile to its input buffer), the configuration read-back
(``cfg_rdata`` of tile 2 to the configuration master) and write data, and the crossbar's
record outputs into the merge buffers. They run 40 to 60 um side by side on M4, and the
links of neighbouring tiles share tracks with each other (tile 2's read-back beside tile 1's
record link). In the tile (``build/xtalk/mbist_tile_coupled.tsv``) the most coupled nets
are the generators' address outputs to the collars on M5 and M6 (``_15066_``, 75.2%) and
its ``cfg_addr`` inputs on M4 (``cfg_addr[3]``, 58.4%).

Where the bound breaks
----------------------

Tile hold at 0x, every mode, one endpoint, -2.7 ps (10 endpoints at -0.6 to -9.5 ps split)::

  cfg_addr[3] (in)                      input external delay 0.0 at 94.8 ps
  input55/Y (BUFx2)         16.6 ps     cfg_addr[3] net 2.8 fF without coupling
  hold2582/Y (BUFx2)        13.3 ps
  u_config.request_address[3]/D         arrival 126.8, required 129.5, slack -2.7 ps

The tile's link inputs carry a hold budget of 0 ps from the mean clock arrival. The port net
``cfg_addr[3]`` runs 33 um on M4 beside ``cfg_write`` (1.46 fF) and ``cfg_addr[6]``
(0.94 fF), and 58% of its 5.65 fF is coupling. Without it the input path is 7.7 ps faster,
more than the 5.0 ps that the hold repair left it. The same endpoint flat in the top keeps
at least +37.4 ps at 0x (tile 1), because its real driver is the configuration master's
register behind three inverters and the top's wire. No path of the chip fails here, only
the tile's own budget.

Fix for the next base revision: give the tile's link inputs a hold budget that the top's
shortest path still meets (the flat run shows 37 ps to spare), or keep the budget and have
the tile's hold repair leave margin for coupling on port nets, one more ``BUFx2`` on
``cfg_addr[3]``. Spacing the ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` inputs on M4
removes most of the coupling as well.

Split setup at the top and flat, ``func`` and ``capture``, up to 51 endpoints, worst
-23.7 ps::

  g_input[1].u_input_buffer.read_slot[0] -> g_bank[3].u_crossbar.out_record[81]
                    launch clock  data arrival  capture clock  CRPR   slack
  1x                609.8         1237.9        519.0          22.7   +140.1
  2x (bound)        648.2         1389.4        544.3          23.8   +6.2
  split             648.2         1389.4        492.4          45.9   -23.7

At the bound the crossbar's select path takes 113 ps more on its heavy nets (at 2x
``net845`` has 34 fF and a fanout of 42, ``_16650_`` and ``_17942_`` 27 and 17 fF), and the
clock moves launch and capture alike. Split, the capturing leaf comes 52 ps earlier and only 22 ps of
that comes back as common path, which leaves 30 ps of skew from the clock tree's own
coupling. 46 of the 51 endpoints are bank 1's merge output registers
(``g_bank[1].u_merge.out_record``), whose clock leaf already has the top's worst slew
(55.1 ps at TT, among the open points of the project README). The other five are three
crossbar registers of banks 2 and 3, an input buffer's ``head_request`` and the register
file's ``read_data``. Split hold (-7.0 ps flat) fails on 13 endpoints, mostly scan hops
between clock gates and capture SRAM inputs, such as ``u_unload_reader.word[1]`` to
``g_bank[2].u_crossbar.out_record[96]/SI``, direct from ``QN`` with 31 ps of skew between
the branches.

Fix for the next base revision, in order of effect: shield the clock leaves of the merge
buffers and the crossbar (or route them on M7 with a shield), since double spacing leaves
10.5% of the tree's capacitance as coupling; space the record links and the read-back bus on
M4 (or put a quiet net or a supply line between them) so that neighbours from different tiles no
longer share tracks; and split the crossbar's select fanout (``net845``) with a repeater by
bank. Hold on scan hops between gates would need a margin for clock coupling in the hold
repair.

Checks of the check
-------------------

The SPEF summary fails on a SPEF with no coupling capacitor, the timing fails where the
factor leaves a listed net's capacitance unchanged or moves no path through them, and the
summary fails on a missing section, a session that did not finish or any ``FAIL`` line.
``make crosstalk-bound-case`` extracts the tile with a coupling threshold of 1 nF, which puts
every coupling to ground, and must see all three stop::

  spef mbist_tile: 19831 nets, 0 coupling capacitors (0 entries), coupling 0.000 pF, ground 19.934 pF
  FAIL mbist_tile: build/xtalk/case/mbist_tile.spef holds no coupling capacitor
  slack tile func slow setup factor 1 worst 174.3 ps ...
  slack tile func slow setup factor 2 worst 174.3 ps ...
  FAIL tile_func_slow: factor 2 left 20 of 20 listed nets unchanged
  FAIL tile_func_slow: factor 2 moved the slack of no path through the listed nets
  FAIL missing top_func_slow (no log)
  8 of the crosstalk checks could not run
  the crosstalk bound stopped on a SPEF without couplings, as it should

Runs
----

``make crosstalk-bound -j2`` (two sessions at once, 4 threads each) took 96 s, with at most
2.3 GB in one session (flat), ``make crosstalk-bound-case`` 8.5 s. The target exits 1 while the tile's hold bound
is broken. ``XTALK_TILE_DIR`` and ``XTALK_TOP_DIR`` point it at other layouts of the same
folder structure (``build/mbist_top_eco1``, say), and the results go to ``build/xtalk``.

Not analysed
------------

* Glitch noise is not analysed: no noise engine is available, and a bound on delay says
  nothing about a quiet net that a neighbour's edge may flip at a register or an SRAM pin.
* Timing windows. The bound lets every neighbour switch at the worst moment, so it is
  pessimistic, and it is a bound only on delay through the ground-capacitance model. The
  change in slew that a switching neighbour gives is not modelled beyond that.
* Couplings between a tile's wires and the top's are in neither SPEF. The exposure report
  finds no top wire over a tile and no parallel run beside a tile pin.
* Couplings under the extractor's threshold are already ground in the SPEF, and ASAP7 has
  one set of extraction rules, so both corners use the same extraction.
* The typical corner and sign-off's own timing were not run with the bound.
