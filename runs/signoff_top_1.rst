signoff_top_1: first sign-off runs of the routed top
====================================================

``signoff run -j 8 --record signoff/mbist_top.toml`` ran three times on the top. The first
run, on the layout of ``clock_1`` run 5, was stopped after 26 minutes, a third of the way
through ``drc``, which cuts the top's GDS into 240 windows; all other checks had ended.
The second, on the wider grid (``clock_1`` run 6), was stopped in ``drc`` too, once the
clock slew had failed. The third ran whole on the present layout (``clock_1`` run 7), in
42 minutes, most of them in ``drc``; its check lines are in ``signoff_mbist_top.txt``. The
constraints and the configuration gained the test-mode reset budgets, the crossings and
the SRAMs' added power between the runs.

First run, checks that failed
-----------------------------

::

  FAIL  slack        58 of 63 items passed
        fail setup/func/SS: -0.06108 ns (at least 0), scan_in[8] to u_tile_2/scan_in[0]; 23 of 16313 endpoints miss
        fail output_setup/func/SS: -0.074784 ns (at least 0), u_tile_2/scan_out[2] to scan_out[10]; 7 of 54 endpoints miss
        fail setup/shift/SS: -0.099219 ns (at least 0), rst_host_n to u_packet_engine.host_out_data[2]$_DFFE_PP_/D; 31 of 16308 endpoints miss
        fail setup/capture/SS: -0.099219 ns (at least 0), rst_host_n to u_packet_engine.host_out_data[2]$_DFFE_PP_/D; 54 of 16308 endpoints miss
  FAIL  crossings    2 of 4 items passed
        fail unlisted/func: 1786 crossings with no [[crossing]] entry: rst_bist_n (asynchronous) to u_host_crossing_reset_sync.stage2_n (clk_host), ...
        fail unlisted/capture: 2647 crossings with no [[crossing]] entry: ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.0081 % (at most 1.8), 21.1 mV at u_tile_1 (227.097, 155.469)
        fail drop/VSS: 2.8284 % (at most 1.8), 19.8 mV at u_tile_2 (372.933, 155.085)

Structure, placement, grid, equivalence, LVS, routing, the other timing groups (hold in
every mode, corners, electrical, clocks, constraints, exceptions), power, the bench and
the gate-level simulation passed.

Slack. The functional misses are the scan bits that pass through the top to and from the
far tiles (``clock_1``). The test-mode misses run from ``rst_host_n`` through the reset
synchronizers' bypass into the packet engine's registers under the 909 ps bound of the
port. The flow times the functional mode alone, where ``test_mode`` holds that bypass off,
so no repair saw them.

Crossings. The resets and the clock-domain crossings need ``[[crossing]]`` entries in the
configuration.

IR drop. The configuration names no feed points yet, so sign-off fed each rail over all of
its M9 shapes, and the drop lay between M9 and the tiles' M6 pins. The tiles' current
reaches M7 over M8 straps of 1.6 um, one of each rail every 10.8 um, and the rail's M9
straps stand 100 um apart, so M8 carries it up to 50 um. The M8 straps now stand every
5.4 um, and each bump column has two M9 straps instead of one. Four straps 3.2 um apart
were asked for, and pdngen left out two without a message. A first try with 2 um M8 straps
0.7 um apart broke the spacing of wide M8 (1 um at 1 um width and more): 72 router
violations.

==============================  ==============  ==============
Figure, flow's own IR report    before          after
==============================  ==============  ==============
worst drop, VDD                 2.52%           1.61%
worst drop, VSS                 2.64%           1.60%
router violations               0               0
==============================  ==============  ==============

The flow's report uses the platform's power estimate, not the virus, so it only ranks the
two grids.

Second run
----------

::

  FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 78.763 ps (at most 60), g_bank[3].u_merge.hit_event$_DFF_P_/CLK; 24 of 7790 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.9313 % (at most 1.8), 13.5 mV at u_tile_1 (227.097, 155.469)
        fail drop/VSS: 1.8429 % (at most 1.8), 12.9 mV at u_tile_2 (372.933, 155.085)

The wider grid took the drop from 3.0% to 1.9%. The slew failure came from capture SRAM 3's
clock pin on a merge column's leaf, and each capture SRAM now has a clock buffer of its own
(``clock_1`` run 7).

Third run
---------

::

  FAIL  slack        59 of 69 items passed
        fail output_setup/func/SS: -0.001388 ns (at least 0), u_tile_3/scan_out[0] to scan_out[12]; 1 of 54 endpoints miss
        fail recovery/shift/SS: -0.16643 ns (at least 0), rst_bist_n to u_host_crossing_reset_sync.stage1_n$_DFF_PN0_/RESETN; 2 of 8 endpoints miss
        fail setup/shift/SS: -0.8002 ns (at least 0), rst_bist_n to u_command_crossing.answer_data[27]$_DFFE_PP_/D; 352 of 16308 endpoints miss
        fail setup/capture/SS: -0.8002 ns (at least 0), rst_bist_n to u_command_crossing.answer_data[27]$_DFFE_PP_/D; 1762 of 16308 endpoints miss
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.1381 % (at most 1.8), 15 mV at u_tile_1 (227.097, 155.469)
        fail drop/VSS: 2.0559 % (at most 1.8), 14.4 mV at u_tile_2 (372.933, 155.085)

  FAIL  mutants      2 of 3 items passed
        fail pending/*: nothing fails under the pending row mbist_top:mutants: remove the row
  FAIL  levels       0 of 1 items passed
        fail mbist_tile: build/signoff/lead_tile_full/report.json says FAIL
  SIGNOFF FAIL mbist_top (not signed off): 25 passed; failed: mutants, ir, slack, levels

DRC passed on the wider M8 and M9 grid, as did LVS, routing, clocks,
crossings and the constraints. The functional mode misses by 1.4 ps, on one
scan pass-through port. The test modes miss because the constraints now give both resets a
synchronous input budget there (50 ps for ``rst_bist_n``), and the flow, which repairs the
functional mode alone, never buffered the reset trees for it. The IR drop rose from 1.9% to
2.1% with the SRAMs' added power in the configuration. It still lies in the tiles' pins
between M9 straps of one rail, which stand 100 um apart.

==============================  ==============  ==============  ==============
Figure                          first run       second run      third run
==============================  ==============  ==============  ==============
IR drop, worst rail             3.01%           1.93%           2.14%
register clock slew, TT         passed          78.8 ps         passed
setup, functional, slow (ns)    -0.075          -0.140          -0.0014
router violations               0               0               0
==============================  ==============  ==============  ==============

Not the layout's: the pending row for the top's mutants has nothing left to cover, and the
level check reads the tile's own failing run (``structure`` and ``gatesim``,
``signoff_tile_1``).
