Ringsted-MBIST integration
==========================

``mbist_top`` is a hard block of 575.5 x 173.7 um in ASAP7. Four copies of the
hardened tile ``mbist_tile`` stand along its north edge, and the capture
SRAMs and the top's logic fill the south band. The chip drives it through
one 32-bit packet link on ``clk_host`` and clocks the BIST from the PLL on
``clk_bist``. This page gives what the chip team needs to place, feed, clock,
time and test the block, and the rules for placing the tile in another top.
The ports and their behaviour are specified in the Ringsted-MBIST interface.

Figures measured on the layout carry the name of the run that made them, as
the runs are named in the Runs table. The block handed off is release 3.3,
a revision of the 1.2 GHz grade that takes six hold buffers off the top's
worst setup paths, released whole with the project's checks from a clean
checkout in ``release_11``. Its top is that of ``closure_5`` to the byte
and its tile that of ``closure_4``, so figures carry those names; figures
of 3.2 carry ``closure_4``, figures of 3.1 carry ``closure_3``
(``closure_2`` before its closure ECO), and figures of 3.0 carry
``closure_1``. Budgets and targets taken from the specification or the
constraints carry no run name. Release 3.2 stays available at tag
``v3.2``, 3.1 at ``v3.1``, 3.0 at ``v3.0``, and release 2.1 at ``v2.1``
for a chip that runs ``clk_bist`` at 909 ps.

Release 3.3
-----------

Release 3.3 drops into the chip in place of 3.2: the same outline, pins,
pin layer and pin order, clocks, modes, SDC budgets, tile and port
behaviour. For the chip team it changes the following:

- Six hold buffers on the top's worst setup paths are gone, since the
  hold paths through them keep their margin without them; no hold buffer
  is left on the 20 worst setup paths flat (``closure_5``). The top's
  GDS, netlist, SPEF and the merged GDS are new files; its outline, pins
  and pin order compare equal with 3.0's (``make pin-compare``).
- Every timing, clock, power and drop figure of the block is 3.2's
  (``closure_5``); the top has six cells fewer (29,396 and 293 spares).

Release 3.2
-----------

Release 3.2 drops into the chip in place of 3.1: the same outline, pins,
pin layer and pin order, clocks, modes, SDC budgets and tile. For the
chip team it changes the following:

- A command met by ``rst_bist_n`` while its answer crosses back to
  ``clk_host`` is answered ``RESET`` with length 0, or as it was carried
  out. In 3.1 such a ``READ`` could be answered ``OK`` with zero, and a
  refused ``WRITE`` or ``START`` answered ``OK`` instead of ``BUSY``.
  Nothing else at the ports changes.
- The top was laid out again, so its GDS, netlist, SPEF, LEF abstract and
  the merged GDS are new files. Its outline, pins and pin order compare
  equal with 3.0's in DEF and LEF (``make pin-compare``). The tile is
  3.0's to the byte (DEF ``4ae87f7d...``).
- The top's spare clusters are 34 (293 cells, 1.00% of its cells, every
  logic cell within 30 um of one); nine of them were moved in the closure
  ECO, so the clusters' places differ from 3.1's.
- The insertion delay to the farthest tile flip-flop is 580.0 ps at the
  slow corner (3.1: 608.7 ps), in the band of 575 to 615 ps, and the skew
  over both levels 50.3 ps slow and 34.9 ps fast (``closure_4``); the
  chip balances the PLL's distribution to the new figure.

Release 3.1
-----------

Release 3.1 is a cleaner revision of 3.0 and drops into the chip in its
place: the same outline, pins, pin layer and pin order, clocks, modes,
SDC budgets and tile. For the chip team it changes the following:

- A ``READ`` of a top register or of a tile register, and each word of an
  ``UNLOAD``, is answered one ``clk_bist`` cycle later than in 3.0. A top
  register read returns every bit as it stood in the ``clk_bist`` cycle in
  which the command reached the configuration master, as in 3.0 (the
  interface specification states the sample point). Nothing else at the
  ports changes: the host link is a handshake, so software that waits for
  each response is unaffected, and the unload rate stays bound by the host
  link.
- The top was laid out again from its floorplan, so its GDS, netlist,
  SPEF, LEF abstract and the merged GDS are new files. The top's outline,
  pins and pin order compare equal with 3.0's in DEF and LEF (``make
  pin-compare`` against flow/reference/v3.0). The tile is 3.0's to the
  byte (DEF ``4ae87f7d...``), and its views are rewritten from it.
- The top's hold buffers are chosen by path class and its scan chains are
  ordered by clock leaf, so there are far fewer of them; figures are in
  the closure record (``closure_2``) and below.
- A closure ECO on the routed top resized four cells on its longest
  read-back, unload and link runs and removed ten of its spare clusters
  (41 remain, 357 cells, each logic cell within 30 um of one); it changes
  no pin, port timing budget or clock figure (``closure_3``). Every
  target of the release is met, the coupling bound's split reading
  included; one item is open (see the README).

Release 3.0
-----------

Release 3.0 runs ``clk_bist`` at 833 ps (1.2 GHz) in ``func`` and
``capture``. ``shift`` stays at 10 ns and ``clk_host`` at 4 ns. It drops
into the chip in place of 2.1:

- The top's outline (575.5 x 173.7 um), pins, pin layer and pin order are
  those of 2.1; the top's LEF pins and outline compare equal with
  ``v2.1``'s (``closure_1``). The tile keeps its outline of
  135.826 x 85.701 um and its pins.
- Both levels were laid out again, so the GDS, netlist and SPEF of both,
  the tile's LEF abstract and its Liberty at three corners are new files.
  The tile's Liberty arcs follow its new link budgets, which now come
  from the top's measured side of each port group (360 to 590 ps outside
  the tile instead of 500 ps).
- The SDCs of each mode give ``clk_bist`` 833 ps and bound the clock
  crossings and the reset inputs at 833 ps. Nothing else in them changes.
- ``TOP_STATUS`` [8], drop seen, which release 2.1 added in metal, is now
  part of the RTL with the same behaviour. The function is otherwise that
  of 2.1.
- The insertion delay to the farthest tile flip-flop is 586.3 ps at the
  slow corner, in the band of 575 to 615 ps, and the skew over both
  levels 53.0 ps slow and 30.2 ps fast (``closure_1``, ``make
  clock-check``); the chip balances the PLL's distribution to that figure.
- The SRAMs' power scales by 1.2/1.1 with the clock, so the virus power
  and the drop of both levels rise (figures in `Power`_).
- One target stays open: the coupling bound's split reading misses by
  18.3 ps of setup on eight long read-back and capture runs at the top
  (see the README).

The clock, power and drop figures below are those of 3.3, measured on its
top in ``closure_5`` and on its tile, 3.2's, in ``closure_4``. Figures
elsewhere on this page that name an earlier run (``closure_1``,
``make_signoff_5``, ``signoff_top_6``) describe the tile, floorplan, pins
and grid, which 3.3 keeps, or were not measured again.

Release 2.1
-----------

Release 2.1 adds ``TOP_STATUS`` [8], drop seen: it reads 1 once a capture
bank in stop mode has dropped a fail record since the last accepted
``START`` or ``rst_bist_n``, and 0 after either and after reset, so the
host learns from one read whether any record was lost instead of reading
the four ``CAPTURE_DROPS`` words, which wrap. The bit rises on the edge on
which a ``CAPTURE_DROPS`` counter counts the drop, so while no counter has
wrapped it reads 1 exactly when some ``CAPTURE_DROPS`` word is non-zero.
Bits [31:9] stay 0, and nothing else in the register map, the link or the
timing changes.

The change was made on the routed 2.0 top with ten of its spare cells and
new wiring on M2 to M4, so for the chip team:

- The top's GDS, netlist and SPEF are new files. No cell was added, moved
  or resized, and the base layers are those of 2.0. The masks that differ
  from 2.0 are V1, M2, V2, M3, V3 and M4, where wires were drawn and
  removed, and V4, M5, V5, M6, V6 and M7, where only wires of the 11
  rerouted nets were removed. M1, M8 and M9 are unchanged.
- No pin, pin place, outline, blockage or bump changes, so the top's LEF,
  the SDCs of each mode and the placement rules below stay those of 2.0.
  The tile and its views are unchanged.
- The new register is on scan chain 17 of the top (``scan_out[17]``),
  which grows from 2,545 to 2,546 flip-flops and now arrives at
  ``scan_out`` as shifted in.
- Clock insertion, skew, power and drop are within a tenth of a ps, mW or
  percent of 2.0's (figures in the tables below).

Release 2.0
-----------

Release 2.0 is a new base layout of both levels. For the chip team it
changes the following:

- The top's outline is 575.5 x 173.7 um (99,964 um2) instead of
  600 x 200 um. The pins keep their layer, pitch and places along the south
  edge from the south-west corner (see the pin table), and no port is added
  or removed.
- The bump grid over the die has three rows (y = 25, 75 and 125 um) instead
  of four, with 405 VDD and 450 VSS feed points under the pads.
- ``TOP_STATUS`` [2] and [3] (any capture bank full in stop mode, any
  wrapped), which release 1.1 added by ECO, are now part of the RTL, with
  the same behaviour.
- Both levels carry spare cell clusters for metal-only changes (24 in each
  tile, 47 at the top, named ``spare_NN_*``), with every input tied low and
  every output open; the plan's Spare cells section says how a change takes
  one. The netlists and views contain them, and they draw only leakage and
  the spare flip-flops' clock pin power.
- The tile's views are new files with the same ports and budgets. The
  clock insertion the block presents, its power and its drop are those of
  the tables below.

Placement
---------

The block is placed in R0. Its core lies 1.08 um inside the die edge, and
every signal pin is on the south edge, starting at the south-west corner.
The supply pins are the M9 straps under the bumps (see `Power`_). The
layout uses every layer from M1 to M9 over the whole outline, so the chip
routes no signals across the block. The block asks for no keep-out
outside its outline.

Mirroring the block about its vertical axis, or rotating it by 180 degrees,
would put each net's M9 straps under the other net's bumps, and a mirror
about the horizontal axis would turn the pins to the north. Only R0 has
been analysed.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - ``mbist_top``
     - ``mbist_tile``
   * - M1
     - cell pins, follow-pin rails
     - cell pins, follow-pin rails
   * - M2 to M4
     - signals (M2 also rails), pins on M3
     - signals (M2 also rails), pins on M3
   * - M5, M6
     - signals, clock nets, grid straps every 5.4 um in the south band
     - signals, clock nets, grid straps every 5.4 um, M6 straps are the
       supply pins
   * - M7
     - signals and clock nets except over the tiles (closed by routing
       blockages), grid straps every 5.4 um (2.7 um over the tiles)
     - not used
   * - M8
     - grid only, 2 um straps of each net every 6.2 um
     - not used
   * - M9
     - grid only, the supply pins
     - not used

The SRAM macros block M1 to M4 and the tiles M1 to M6. Clock nets have
double spacing on M5 to M7 (M5 and M6 in the tile) but the least width,
because M5 and M6 have no legal width at twice the minimum.

All 114 signal pins sit on M3 at y = 0, 0.018 um wide and 0.038 um deep,
in the order below at a pitch of 0.576 um (16 M3 tracks). Bit 0 of each
bus is the westernmost. The places are those of ``make_signoff_5``, and
the same as in release 1.0.

.. list-table:: Signal pins, centre x in um
   :header-rows: 1

   * - Pins
     - x
   * - ``clk_bist``
     - 4.005
   * - ``rst_bist_n``
     - 4.581
   * - ``clk_host``
     - 5.157
   * - ``rst_host_n``
     - 5.733
   * - ``host_in_valid``
     - 6.309
   * - ``host_in_data[31:0]``
     - 6.885 to 24.741
   * - ``host_in_ready``
     - 25.317
   * - ``host_out_valid``
     - 25.893
   * - ``host_out_data[31:0]``
     - 26.469 to 44.325
   * - ``host_out_ready``
     - 44.901
   * - ``test_mode``
     - 45.477
   * - ``scan_en``
     - 46.053
   * - ``scan_in[19:0]``
     - 46.629 to 57.573
   * - ``scan_out[19:0]``
     - 58.149 to 69.093

Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and the clocks by
``BUFx8_ASAP7_75t_R``, every output carries 10 fF, and the slew limit is
320 ps. A weaker driver or a heavier load outside needs a new check.

Clocks
------

``clk_bist`` (833 ps) and ``clk_host`` (4 ns) are asynchronous and enter at
the south-west corner on M3 (see the pin table). In ``shift`` both run at
10 ns.

``clk_bist`` comes from the PLL that also clocks the test chip's other
clients. The specification asks for an insertion delay of 595 ps (575 to
615 ps) at the slow corner from the ``clk_bist`` pin to the farthest tile
flip-flop, and the chip's other clients of the PLL are built to 595 ps. This
block presents 580.0 ps at the slow corner to its farthest tile flip-flop,
within the band, and the chip must balance the PLL's distribution to the
block's figure. ``make clock-check`` times both levels flat and gives these
figures.

.. list-table:: ``clk_bist`` arrival at the registers of both levels (``closure_5``)
   :header-rows: 1

   * - Corner
     - Earliest
     - Latest
     - Skew
     - Required
   * - slow
     - 535.6 ps
     - 585.9 ps (the farthest tile flip-flop 580.0 ps)
     - 50.3 ps
     - 575 to 615 ps to the farthest tile flip-flop, skew at most 100 ps
   * - fast
     - 318.8 ps
     - 353.7 ps
     - 34.9 ps
     - skew at most 100 ps

At the slow corner the tiles' registers lie between 557.3 and 580.0 ps and
the top's own between 535.6 and 585.9 ps. At the fast corner they lie
between 329.4 and 348.2 ps and between 318.8 and 353.7 ps. The typical
corner is not timed flat.

``clk_host`` has a small tree of its own in the host corner and no
insertion target. Its registers see it 92 to 109 ps after the pin at the
slow corner (its port registers 99.1 ps on average), 73.7 ps typical and
59.4 ps fast (``signoff_top_6``).

Host link
---------

The host ports meet a flip-flop beside the pins, and the constraints give
the chip a share of each 4 ns ``clk_host`` cycle. Both budgets count from
the mean ``clk_host`` arrival at those flip-flops, about 0.1 ns after the
pin at the slow corner. Every minimum delay outside is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Worst slack at the block (``signoff_top_4``, release 1.0)
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - at most 1.8 ns from the clock edge to the pin
     - setup +1.39 ns slow, hold +61 ps slow and +21 ps fast
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - at most 1.6 ns from the pin to the capturing edge
     - setup +1.97 ns slow, hold +140 ps slow and +68 ps fast

The same budgets hold in ``shift``. The host corner and its pins are
placed as in release 1.0. On the layout of 2.0 the host outputs keep at
least +132.2 ps of hold at the slow corner and +65.8 ps at the fast one,
and every setup and hold check of the block passes (``signoff_top_6``); the
per-port figures above were taken from release 1.0's run. The handshake is
the plain valid and ready of the interface specification (Top ports), and
the link has no other timing rule.

Resets
------

``rst_bist_n`` and ``rst_host_n`` are active low. Each is caught
asynchronously and released through a two-stage synchronizer in its own
domain, so the chip may assert a reset at any time and for any length, and
needs no synchronizer of its own. In ``func`` the path from each reset pin
is bounded by one ``clk_bist`` period (833 ps), and recovery at the
synchronizers has +449.7 ps of slack at the slow corner (``signoff_top_6``).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - The chip must
   * - ``rst_host_n`` alone
     - the packet engine, both crossings and any request in service, but
       not a running test, the configuration or the captured records
     - expect the engine to take the first header by the fifth rising
       ``clk_host`` edge after release
   * - ``rst_bist_n`` alone
     - every test, the tiles, the record path, the capture pointers,
       counters and configuration, and both crossings
     - expect status ``RESET`` to every command until the ``clk_bist``
       side is out of reset, at most 8 ``clk_bist`` cycles plus 4
       ``clk_host`` cycles after release
   * - both, at power-up
     - everything
     - run both clocks while it releases the resets

A reset takes effect on the second rising edge after the pin falls, so one
more word can still move on the host link. Both sides of the crossings
stay in reset until both domains are out of reset, and the ``clk_bist``
side waits until it has seen the ``clk_host`` side leave reset. The
``clk_host`` clock must therefore run whenever the ``clk_bist`` side is to
come out of reset. The interface specification (Resets) gives the full
behaviour.

Test
----

``test_mode`` and ``scan_en`` are static in every mode, so the chip ties
both low in functional use or drives them from its test controller, which
holds ``test_mode`` for the whole of a test. With ``test_mode`` high the
reset synchronizers are bypassed and each reset pin acts directly on its
domain, so the tester holds both resets high while it shifts and captures.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``shift``
     - 1
     - 1
     - both at 10 ns or slower
     - held high
   * - ``capture``
     - 1
     - 0
     - 833 ps and 4 ns
     - held high

In ``shift`` the tester gets 4 ns of the 10 ns period on each side of the
scan pins. The design has full scan with ``SDFH`` flip-flops, whose output
is inverted, so a bit leaves a chain inverted once for each flip-flop.
No chain crosses a clock domain or a level, so there are no lockup latches.
The eight flip-flops of the reset synchronizers are not on a chain. The
lengths below come from ``make scan-sim``, which shifted every chain of
both levels on the layouts of 3.0 (``release_6``); they equal 2.1's.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
     - Clock
     - Flip-flops
     - At ``scan_out``
   * - 4t, 4t + 2 (t = 0 to 3)
     - chains 0 and 2 of tile t
     - ``clk_bist``
     - 1,900
     - as shifted in
   * - 4t + 1, 4t + 3
     - chains 1 and 3 of tile t
     - ``clk_bist``
     - 1,901
     - inverted
   * - 16
     - top
     - ``clk_bist``
     - 2,545
     - inverted
   * - 17, 18
     - top
     - ``clk_bist``
     - 2,546
     - as shifted in
   * - 19
     - top
     - ``clk_host``
     - 278
     - as shifted in

Bits 0 to 15 pass through the top to the tiles without a flip-flop of the
top. The longest chain takes 2,546 shift cycles, 25.5 us at 100 MHz. The
crossings between ``clk_bist`` and ``clk_host`` are only bounded in delay,
so a capture that pulses both clocks must treat them as asynchronous.

Power
-----

Bumps lie on a 50 um grid with pads of 20 um, in three rows at y = 25, 75
and 125 um. The columns alternate by net: VSS at x = 25, 125, ... 525 um and
VDD at x = 75, 175, ... 575 um. Each column has a bundle of eleven 2 um M9
straps 4.2 um apart, and the five in the middle lie under the pad. The die
ends at x = 575.5 um, so the easternmost VDD column keeps only the two
straps west of its centre, and its three bumps stand half over the edge.
The chip lands each bump on those straps. Sign-off feeds the grid at 25
points under each pad (10 under each of the three edge bumps): 405 points
on VDD and 450 on VSS, over 18 bumps a net. The block's grid from M9 down
to the cells is its own, and the chip adds no straps over it.

Power is from sign-off on the power virus (the bench run
``+test=virus_workload``) at the typical corner and 0.7 V. VDD and VSS
carry the same current. The bump figure is the mean over the 18 bumps of a
net, and the current of a single bump was not analysed.

.. list-table:: Power on each rail
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Mean per bump
     - Run
   * - virus
     - 167.1 mW
     - 238.7 mA
     - 13.3 mA
     - ``closure_5``
   * - 1.25 times the virus
     - 208.9 mW
     - 298.4 mA
     - 16.6 mA
     - ``closure_5``

Of the 167.1 mW, the four tiles draw 116.0 mW (29.00 mW each,
``closure_4``), and the top's capture SRAMs, logic and clock the rest. The
SRAMs' power is the requirement's at 1.1 GHz scaled by 1.2/1.1 for
833 ps, which is an estimate (see `Estimates and gaps`_).

The requirement allows 3% static drop per rail in the block's drop map at
1.25 times the virus power, and the limit is shared between the levels,
because the drop of a tile adds to the top's drop at the tile's pins. The
3% is therefore the block's budget over both levels, split into a share of
0.75% for the tile and 2.25% for the top. Static drop is linear in the
load, so the figures at 1.25 times are sign-off's scaled by 1.25
(``make ir-maps``).

.. list-table:: Static drop, fed at the bumps (0.7 V)
   :header-rows: 1

   * - Level
     - Virus, VDD and VSS
     - 1.25 times, VDD and VSS
     - Share at 1.25 times
     - Run
   * - ``mbist_tile``, from its M6 pins
     - 0.295%, 0.286%
     - 0.369%, 0.358%
     - 0.75%
     - ``closure_4``
   * - ``mbist_top``, from the bumps
     - 1.675%, 1.752%
     - 2.094%, 2.190%
     - 2.25%
     - ``closure_5``
   * - both levels summed
     - 1.970%, 2.038%
     - 2.463%, 2.548%
     - 3%
     - ``closure_5``

The block's drop is counted from ideal supplies at the bump feed points.
What the block presents to the chip is the static drop of both levels
summed, 2.233% on VDD and 2.310% on VSS at 1.25 times the virus power. In
``signoff_top_6`` the top's VDD drop is worst at ``u_tile_1`` (214.8,
129.3) um and its VSS drop at ``u_tile_0`` (69.0, 128.9) um, where each
tile draws its current. Of the top's own cells, the clock buffer of
capture SRAM 2 at (508.4, 84.5) um sees the most on VDD, 1.146% at 1.25
times, and a cell at (177.4, 51.3) um the most on VSS, 1.042%. In the tile
the worst drop lies at the SRAM of bank 2 (``make_signoff_5``).

.. image:: images/ir_mbist_top_VDD.png
   :alt: VDD drop map of mbist_top at 1.25 times the virus power, tiles in grey, worst point in u_tile_1

The map shows the top's VDD drop at 1.25 times the virus power, at full
scale at the top's 2.25% share. The tiles are grey, and the cross marks
the worst point, in ``u_tile_1``.

Views
-----

``make handoff`` builds the hand-off views of both levels into
build/handoff, and its MANIFEST names each file with the step that wrote
it. The tile comes as LEF abstract, Liberty at the slow, typical and fast
corners, netlist, SPEF, SDC of each mode and GDS. The top comes as GDS
with the tiles merged, LEF abstract, netlist, SPEF and SDC of each mode.
The virus activity over the power window and the IR maps come with them.
The tile's Liberty views agree with the flat tile within 0.42 ps at every
port group (``make handoff`` in ``release_6``, which allows 2 ps).
No timing model of the top is written, so the chip times the block flat
from its netlists and SPEF, as ``make flat-timing`` does for both levels.
The GDS holds no SRAM layout, because the fakeram macros are black boxes
(see `Estimates and gaps`_).

The tile in another top
-----------------------

The tile (``mbist_tile``) is 135.826 x 85.701 um (``make_signoff_5``), and
it is placed in R0. The points below are what this top does to meet the
sign-off of the tile, and another top needs the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - pins
     - All 220 signal pins are on M3 on the south edge, 0.468 um apart
       from x = 2.385 um (``cfg_rdata[0]``) to 104.877 um
       (``scan_out[3]``, as in release 1.0). The record link is in the
       middle with ``clk_bist`` at x = 67.905 um, the configuration ports
       lie west of it and ``tile_busy``, ``tile_id``, reset and test ports
       east of it.
   * - orientation
     - R0, with the pins facing the top's logic. Other orientations were
       not analysed.
   * - routing over it
     - The abstract blocks M1 to M6 over the whole tile, so the top can
       route over it on M7 and above only. This top closes M7 over each
       tile with routing blockages between its grid straps, and no top
       signal runs over a tile (``make tile-exposure``, ``signoff_top_6``).
   * - keep-out
     - Rows and the top's lower grid stay 2.16 um clear of the tile.
   * - grid over it
     - The supply pins are 16 VDD and 16 VSS straps on M6, 0.288 um wide
       and 5.4 um apart, from x = 1.08 to 134.73 um. This top lands M7
       straps on them every 2.7 um with a VDD and VSS pair astride the
       tile's centre, because the top's drop analysis draws the tile's
       current there.
   * - power and drop
     - 26.26 mW on the virus run, 0.270% and 0.262% of drop from its pins
       (``make_signoff_5``), so the top must keep its own drop at the tile
       within 2.25% at 1.25 times the virus power.
   * - clock
     - The top's tree reaches the tile's clock pin earlier than the top's
       own registers by about the tile's register latency, so that the
       tile's registers fall inside the window of the top's own. From the
       tile's clock pin the latency is 167.5 to 192.5 ps (mean 177.5 ps)
       slow, 122.0 to 142.5 ps (130.5 ps) typical and 96.0 to 114.6 ps
       (103.7 ps) fast (``make_signoff_5``). The Liberty view carries the
       same insertion for the top's tree builder.
   * - port timing
     - Every tile port is registered inside the tile. Each port group
       gets the top's measured side of it plus 20 ps outside the tile
       (360 to 590 ps of the 833 ps cycle, in signoff/mbist_tile.toml),
       counted from the mean clock arrival at the tile's registers. A top
       of its own must keep within those budgets, which the tile's
       Liberty view carries. In ``shift`` the scan ports get 5 ns
       outside.
   * - reset and ties
     - ``rst_bist_n`` must be synchronous to ``clk_bist`` at the tile's
       pin, from the top's synchronizer. ``tile_id`` is tied per instance,
       and ``test_mode`` is not read inside the tile.
   * - views
     - LEF, Liberty (slow, typical, fast), netlist, SPEF and GDS from
       ``make handoff``. The tile's flow writes the latency figures above
       beside its views.

Estimates and gaps
------------------

These figures are estimates.

- SRAM timing. The fakeram Liberty views are typical only, so the SRAMs
  carry a 10% derate at every corner, and paths through them are
  estimates.
- SRAM power. Sign-off counts each macro's own Liberty power on the virus
  run and adds the requirement's figure less that power. Each macro thus
  counts at the requirement's 4.0 mW (``fakeram_256x64`` and
  ``fakeram7_128x64``) or 6.0 to 6.3 mW (``fakeram_256x128``), and the
  256x32 macro at its Liberty power of 3.10 mW, above its 2.5 mW. The
  power and the drop that rest on them are estimates.
- Switching activity. It comes from a simulation without cell delays, so
  glitch power is left out.
- Tile current in the top. The top's drop analysis draws each tile's whole
  current at the tile's centre on its M6 pins.

These were not analysed.

- Glitch noise. No noise analysis was run. The router's crosstalk repair
  is off at the top, because no top signal runs over a tile; 31 top nets
  meet tile pins end-on, and 2 run beside a tile's own M2 wires at its
  edge for at most 0.7 um (``make tile-exposure``, ``signoff_top_6``).
  Coupling's effect on delay is bounded instead (``make crosstalk-bound``,
  ``coupling_3``): with every coupling counted twice, setup keeps +37.6 ps
  flat, and with none, hold keeps +7.0 ps flat. Counted twice on late paths
  and not at all on early ones, setup keeps +3.5 ps and hold +1.9 ps flat,
  which is little: a capture SRAM's read data into the unload FIFO sets
  the first, and an input buffer's record into a crossbar output the
  second. The tile keeps every reading, and its configuration
  inputs keep their 0 ps hold budget with no coupling.
- Dynamic drop and electromigration. Only static drop was analysed.
- Layout of the SRAMs. The fakeram macros have no layout, so the GDS, the
  rule check and the connectivity check take them as their LEF pins.
- Devices. ASAP7 has no LVS deck, so metal and vias were traced to the
  cells' pins and no device was extracted.
- Rule check coverage. The deck ran on a sample of windows (240 of 1,200
  in the top, 36 of 126 in the tile), markers of rules that stock blocks
  also break were not judged, and the kit has no antenna rules.
- Extraction corners. One set of RC rules serves the slow and the fast
  corner.
