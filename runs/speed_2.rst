speed_2: the top of 3.1 laid out at 833 ps
===========================================

Each trial built the top from its floorplan with the tile of 3.0 (DEF
``4ae87f7d...``, copied in and left alone), ``make top-route
BUILD=build/trials/tN THREADS=10``, and then read the routed pair with
``make crosstalk-bound`` (1x, twice the coupling and the split reading,
every mode, at each level and flat), ``make hold-causes`` and, from the
second trial, ``make clock-check``. The top's outline, pins and pin order
are 3.0's in every trial. A trial takes about 11 minutes to build and 6 to
read. The tile's readings are the same in every trial (setup +39.2 ps at
1x, +28.3 ps split; hold +7.6 ps at 1x, +3.8 ps split).

Trials
------

Top and flat readings in ``func`` (``capture`` reads the same or better,
``shift`` has hundreds of ps); hold at FF, setup at SS, ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Setup 1x / 2x / split, top
     - Hold 1x / split, top; split, flat
     - Top hold buffers
     - Cells, top
   * - ``t1``
     - RTL ``09e4150`` (the four RTL changes), tile-read stages held by the
       tiles' ports through global placement, each bank's registers in its
       merge column, hold margins by path class
     - +78.6 / -4.1 / -27.1
     - +10.3 / -7.0; -9.6
     - 3,457
     - 31,740
   * - ``t2``
     - scan chains brought together by clock leaf after the tree; the
       register file in a column east of the crossbar's region
     - +78.7 / +16.6 / -14.7
     - +11.4 / +6.8; +3.8
     - 2,561
     - 30,434
   * - ``t3``
     - the configuration master, with the registers that take the tiles'
       read data, in a column west of the westmost merge column
     - +77.7 / -8.4 / -30.7
     - +10.7 / +2.8; +2.8
     - 2,200
     - 29,920
   * - ``t4``
     - RTL ``cfee56d`` (the read mux from registered one-hot selects); the
       drive rule run again after the repair at global route, flip-flops
       included
     - +72.1 / -12.3 / -46.3
     - +11.8 / -5.5; -5.2
     - 2,699
     - 30,111
   * - ``t5``
     - flip-flops left out of the drive rule; buffers at the tiles' scan
       inputs for the scan inputs' margin (flow/port_hold.tcl)
     - +65.1 / -16.4 / -51.3
     - +11.8 / -7.4; -
     - -
     - 30,020
   * - ``t6``
     - no merge bank hung on the root padding's nets
       (flow/mbist_top/clock_merge.tcl)
     - +76.7 / -0.5 / -36.1
     - +10.5 / -0.0; -0.0
     - 2,348
     - 29,786
   * - ``t7``
     - the configuration master's column given up (``t2``'s placement of
       it, with every change since)
     - +76.3 / +3.3 / -31.5
     - +10.5 / +5.8; +3.8
     - 2,370
     - 29,774
   * - ``t7`` trimmed
     - ``t7``'s routed database with the threshold trim (commit
       ``faffee2``, flow/vt_trim.tcl) between detailed routing and the final
       report
     - +76.5 / +3.5 / -31.4
     - +10.5 / +5.8; +3.8
     - 2,370
     - 29,774
   * - ``t7`` closure ECO
     - the trimmed database with the closure ECO (commit ``06448d2``,
       flow/eco_close.tcl): four cells on the split reading's and
       ``rec_ready``'s worst paths resized, ten spare clusters removed
     - +76.5 / +29.5 / +6.3
     - +10.5 / +5.8; +3.8
     - 2,370
     - 29,689

What each reading showed, and what the next trial took from it:

- ``t1``: split setup missed on a ``RUN_CYCLES`` snapshot placed 226 um
  from the read mux (``u_registers.snapshot_copy[346]`` to
  ``read_data[26]``), which also broke the bound at 2x (-4.1 ps). Split
  hold, read on this first trial as review row R31-2 asks, missed at the
  top on ``scan_in[1]`` into ``u_tile_0/scan_in[1]`` (-7.0 ps, flat -9.6 ps
  into the tile's first flip-flop) and by 0.7 ps on one scan hop within
  one leaf among the tile-read stages of tile 2. None of ``closure_1``'s
  eight endpoints failed. Of the 3,457 hold buffers, 1,060 stood on scan
  hops between two leaves of one clock gate, which keep 16 ps.
- ``t2``: with the chains ordered by leaf, hops within one leaf rose from
  6,516 to 7,627 of 8,296 and the buffers on hops between two leaves fell
  to 161. Split hold met at the top and flat. Split setup missed on one
  endpoint, a tile-read register of the configuration master placed
  halfway to the tile (``u_config_master.tile_rdata[107]`` to
  ``response_data[11]``, -14.7 ps). Insertion 599.2 ps, skew 59.8 / 38.1
  ps.
- ``t3``: the tile-read miss was gone. Split setup missed on bank 0's
  read-back copy of ``wrapped`` into ``read_data[3]`` (-30.7 ps, 2x
  -8.4 ps): the run of some 250 um was driven by the flip-flop's x1 output
  and two INVx2 repeaters that the repair at global route had added after
  the drive rule, and the bit then passed six gates of address decode and
  mux (about 300 ps). Insertion 595.1 ps, skew 66.3 / 43.2 ps.
- ``t4``: insertion 747.5 ps and skew 198.4 ps, both over their targets,
  so the readings say little; the split miss moved to a tile-read run,
  ``g_answer[3].data[1]`` into ``u_config_master.tile_rdata[97]``, now
  some 360 um from tile 3 to the configuration master's column. Split
  hold missed again on ``scan_in[3]`` into ``u_tile_0/scan_in[3]``
  (-5.5 ps): the path had 38.8 ps at global route and about 12 ps routed
  at 1x.
- ``t5``: insertion 753.2 ps with the flip-flops left alone, so the drive
  rule was not the cause. At the clock tree the top's registers had come
  out early (492 to 511 ps against 528 to 574 in ``t3``), the tiles' pins
  could be padded only to 313.5 ps, and five root padding buffers (BUFx2,
  the last BUFx3) made up the rest; the clock merge then hung bank 3 on
  the root padding's net, a 410 um wire behind a BUFx2 ahead of the whole
  tree, which the placement estimate did not show.
- ``t6``: with bank 3 tapped on a tree net, insertion 616.1 ps (1.1 ps
  over 615) and skew 51.4 ps. Split setup missed on the tile-read run from
  tile 3 into the configuration master's column (-36.1 ps, 2x -0.5 ps):
  some 370 um over three INVx4 with slews near 270 ps, launched 90 ps late
  at the east end against the west. The column also put ``rec_ready`` of
  tile 0 over its budget (364.7 ps against 360; 382.7 in ``t3``, 318.3 in
  ``t2``), and split hold read -0.04 ps on a scan hop from bank 3's
  ``hit_event`` into its merge buffer's incoming gate.
- ``t7``: every clock and hold target met: insertion 608.7 ps, skew 47.5 /
  40.3 ps, split hold +5.8 ps at the top and +3.8 ps flat, the bound at 2x
  +3.3 ps. Split setup missed on three endpoints: the tile-read register
  of the configuration master that the placer set halfway from tile 3,
  into the response (``u_config_master.tile_rdata[105]`` to
  ``response_data[9]``, -31.5 ps), and the unload reader's address into
  capture SRAMs 3 and 2 (-7.6 and -2.4 ps). ``rec_ready`` of tile 0 read
  365.0 ps against its budget of 360: its driver, input buffer 0's
  register, stands at the east half of the crossbar's region, 200 um from
  tile 0's pin.
- ``t7`` trimmed: ``t7`` met every target but the split reading, and its
  virus power with the capture SRAMs' top-up of 3.2 mW read 167.52 mW,
  over 3.0's 167.37, with leakage at TT 0.5458 against 3.0's 0.5456 mW
  (the release run of ``56443e9``, runs/release_7.rst). The top's own
  flip-flops were all LVT, and the clock pins' internal power was the
  largest share of its own power. The threshold trim put 4,998 LVT cells
  with 200 ps of setup slack or more at the slow corner on their RVT
  twins, 4,863 of them scan flip-flops, with no cell moved and no wire
  changed (DEF ``75bf86e3...``). In sign-off's power check the top's own
  internal power fell by 0.26 mW and its leakage to 0.5337 mW. Every
  reading at 1x, 2x and split in ``func`` and ``capture`` stayed within
  0.2 ps, clock and hold buffers are unchanged, and ``shift``'s worst
  setup fell from 255.8 to 212.2 ps (110.6 ps at 2x), on the unload
  FIFO's word into the packet engine's output register.
- ``t7`` closure ECO: the split reading's three endpoints and ``rec_ready``
  each passed one weak or slow driver on a long wire, so the routed
  database was changed in place instead of laid out again: an INVx1 to
  INVx2 behind the tile-read register, and three RVT inverters to their LVT
  twins, with no cell moved. Split setup came to +6.3 ps at the top and
  flat, the bound at 2x to +29.5 ps, and ``rec_ready``'s side to 345.4 ps
  of its 360; split hold and every clock figure stayed as they were. The
  fourth attempt after the RTL change met the split reading
  (runs/closure_3.rst).
