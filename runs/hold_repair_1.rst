hold_repair_1: hold buffers by cause
====================================

In ``signoff_tile_3`` and ``signoff_top_3`` 34,335 of the 135,707 placed cells were hold
buffers, 5,807 in each tile and 11,107 in the top, and most of them ended on a scan input.
We took the hold buffers out of the clock-tree databases of both levels and timed the rest
at the fast corner in shift mode. The flow's repair runs in the functional mode at the slow
and fast corner, and hold is set by the fast one. A scan input keeps its hold check in every
mode, because the check at ``SI`` does not depend on ``scan_en``.

Cause 1: scan hops between clock gates
---------------------------------------

The chains were ordered by location before the tree was built, and each FIFO entry, merge
entry and input-buffer entry has a clock gate of its own. Neighbours on a chain therefore
hung from different gates. In the tile 4,801 of the 7,591 hops crossed between gates, and
their hold slack averaged 2.5 ps, against 16.7 ps on hops within one leaf. 4,512 of them were
under the 8 ps margin. Two paths from the tile show why (FF, shift mode)::

  cross-gate hop: u_config.snapshots[179] -> g_generator[0]...u_active.count[18]/SI
     61.8 ^ clkbuf_leaf_7_clk_bist/Y              common point
     76.3 ^ u_config.u_snapshot_gate.u_cell/GCLK  (launch behind the snapshot gate)
    114.6 ^ u_config.snapshots[179]/CLK
    146.7 v .../SI                                clock to QN 32.0 ps
    134.6 ^ ...count[18]/CLK                      (capture on the free tree)
     10.0     clock uncertainty
     -6.1     clock reconvergence pessimism
      6.5     library hold time
      1.6     slack (MET)

  same-leaf hop: u_fifo_1.reserved_count[0] -> g_generator[0]...address[1]/SI
    114.4 ^ u_fifo_1.reserved_count[0]/CLK        clkbuf_leaf_78 drives both
    150.4 v .../SI                                clock to QN 35.8 ps
    132.9 ^ ...address[1]/CLK
    -17.7     clock reconvergence pessimism
      6.5     library hold time
     18.7     slack (MET)

Clock to QN of ``SDFHx1`` is 32 to 36 ps and its scan-input hold time 6.5 ps in both. The
difference is the clock: across gates the capture edge came 20 ps after the launch edge, and
only the 43 ps above the common buffer were credited back (6.1 ps against 17.7 ps). Even a
tree balanced to 0 ps would leave the 5% derates of both uncommon paths, about 12 ps, so the
fix had to be in the order of the chains. The top showed the same: 4,361 of 7,904 hops across
gates, 3,705 under the margin.

Fix: ``scan_stitch.tcl`` walks each chain from its scan input to the nearest flip-flop behind
the same clock gate, and moves to another gate's only where that saves more than
``SCAN_GATE_DETOUR`` (10 um). The FIFO entries of one FIFO lie interleaved over about
90 x 50 um, so this costs scan wire: 16.2 mm in the tile's four chains against 9.1 mm, for
389 gate changes against about 4,800.

Cause 2: SRAM clocks after their data
-------------------------------------

The SRAM inputs need 50 ps of hold in their Liberty views. ``cts_post.tcl`` had hung each
SRAM clock pin on the nearest free leaf, whose wire to the pin added 12 to 21 ps, so the SRAMs
were clocked 30 ps (tile) to 71 ps (top, behind its own buffer and two leaf paddings) after
the registers that drive them::

  u_collar_0.u_sram.u_macro/wd_in[5], FF: launch clock 104.8, SRAM clock 136.7 ps, slack -26.8 ps
  u_capture_1.u_sram.u_macro/wd_in[115], FF: launch clock 321.6, SRAM clock 375.6 ps, slack -37.3 ps

Fix: each SRAM clock pin gets a ``BUFx8`` of its own, fed from the free tree a level or more
above the leaves, as deep as still clocks the SRAM ``SRAM_CLOCK_LEAD`` (20 ps) ahead of the
earliest register that drives its inputs. The top's leaf padding no longer takes SRAMs for
registers, which it had padded twice.

Cause 3: global-route estimates of the gated clock nets
--------------------------------------------------------

At the top, global routing added 3,445 buffers after the clock tree had added 7,662, with
up to six on one scan hop. The platform's wire values read the crossbar's gated clock nets at
twice their extracted delay::

  g_bank[1].u_crossbar.u_record_gate.u_cell/GCLK  placement 41.5, global route 125.0,
                                                  extracted after routing 59.0 ps

With the extraction rules loaded, global routing read 60.1 ps. ``parasitics.tcl`` now loads
them in every step (``LAYER_PARASITICS_FILE``), and the clock padding's estimate moved to
within a few ps of flat timing, which is why its margin changed (``top_route_3``).

Hold margin
-----------

``make hold-margin`` times each tile register input within 30 ps of its hold limit alone and
flat in the top. On the final layouts the flat figure is the same to 0.0 ps in every mode,
at the median and at most, because the clock path from the tile's pin to its registers is
common to both ends. Sign-off had read the top's hold 2.7 ps below the flow's own final report
(``top_route_2`` against ``signoff_top_3``). ``HOLD_SLACK_MARGIN`` is therefore 4 ps instead
of a fixed 8.

Result
------

Layouts of commit ``9188b53`` (``signoff_tile_4``, ``signoff_top_4``), against those of
``signoff_tile_3`` and ``signoff_top_3``:

==============================================  ===============  ===============
Figure                                          before           after
==============================================  ===============  ===============
hold buffers, tile                              5,807            849
hold buffers, top                               11,107           4,039
placed cells, tile                              24,799           19,542
placed cells, top                               36,511           29,409
placed cells in all (4 tiles and the top)       135,707          107,577
hold slack FF, tile, func / shift / capture     +6.8 / +6.8 /    +6.6 / +6.6 /
                                                +6.8 ps          +6.6 ps
hold slack FF, top, func / shift / capture      +4.0 / +4.0 /    +6.9 / +6.9 /
                                                +4.0 ps          +6.9 ps
hold slack FF flat, every mode                  +6.7 ps          +6.7 ps
setup slack SS, tile / top                      +173.7 / +118.9  +179.7 / +50.5
virus power, tile / top                         26.77 / 155.8    26.21 / 151.9
                                                mW               mW
static drop VDD, tile / top                     0.27 / 1.453%    0.270 / 1.424%
static drop VSS, tile / top                     0.26 / 1.504%    0.262 / 1.667%
==============================================  ===============  ===============

Of the 849 buffers left in a tile, 626 sit on scan inputs, 186 on functional inputs and 33
at SRAM pins. Of the top's 4,039, about 2,000 sit on functional inputs of the merge buffers,
whose entries are clocked from their own gates and take data from the incoming register
behind another, 609 at capture SRAM pins and 562 on scan inputs. The placed count is now 10%
below the plan's estimate of about 120,000 cells, and ``FIFO_DEPTH`` stays at 10, the
largest allowed.

What changed elsewhere: the top's VSS drop rose to 1.667% (limit 1.8%), now worst at a leaf
buffer of the crossbar at (370.4, 85.3) um rather than at a tile, and the top's setup slack
fell to +50.5 ps on a crossbar arbiter path that no hold buffer touches. The scan wire grew
as stated above. The scratch runs that led here were not kept: the figures above come from the
final layouts only.
