signoff_top_2: the top rebuilt on the final RTL and signed off whole
====================================================================

The top was rebuilt from synthesis with the reset synchronizers' fixed bypass
cells, the test-mode resets held inactive by case analysis, 50 ps of scan
budget outside at speed and the bump feed points in the configuration, and
``signoff run -j 8 signoff/mbist_top.toml`` ran whole on it. The rebuild took
2 min 17 s on 10 threads. ``make clock-check`` on this layout::

  mbist_tile slow       30408     577.2     606.8      29.5
  mbist_top  slow        7508     518.3     577.2      58.9
  ok   skew over both levels at slow: 88.5 ps (at most 100)
  ok   insertion to the farthest tile flip-flop at slow: 606.8 ps (575 to 615)
  ok   skew over both levels at fast: 56.3 ps (at most 100)

Sign-off passed lock, size, structure, placement, design, grid, equivalence,
rtl, macros, coverage, parasitics, electrical, corners, power, gate-level
simulation, LVS, exceptions, bench, constraints, sdc, routing and mutants.
It failed these, each now in signoff/pending::

  FAIL  crossings    6 of 7 items passed
        fail synchroniser/u_command_crossing.request_toggle: ... stage 1 of 2
        (u_host_crossing_reset_to_bist.stage1) must feed one flip-flop of its own
        clock and nothing else, and feeds scan_out[18], ...
  FAIL  slack        53 of 57 items passed
        fail setup/func/SS: -0.023461 ns, u_tile_3/cfg_rdata[18] to
        u_config_master.response_data[18]; 5 of 16313 endpoints miss
        fail output_setup/func/SS: -0.005678 ns, u_tile_1/scan_out[1] to scan_out[5]
  FAIL  clocks       21 of 24 items passed
        fail slew/func/TT: 70.178 ps (at most 60), g_bank[0].u_merge.expired[3]/CLK;
        6 of 7790 pins over
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.256 % (at most 1.8), 15.8 mV at u_tile_1 (227.097, 155.469)
        fail drop/VSS: 2.1834 % (at most 1.8), 15.3 mV at u_tile_2 (372.933, 155.085)

Causes and next steps
---------------------

Crossings. The scan stitch keeps a synchronizer's first stage off the end
of a chain only when a flip-flop of another clock drives its D pin
directly. The first stage of the new synchronizer of the clk_host side's
crossing reset is driven through the bypass cells and two buffers. The
check in ``flow/scan_stitch.tcl`` now follows D back through up to eight
gates. A placement rebuilt with it ends chain 18 on
``u_command_crossing.alive``, and the tile, whose one clock gives the check
nothing to find, came out identical to the signed-off one (same DEF after
placement and after routing). The top has not been run through sign-off
again.

Slack. Both paths run from a far tile to the south-west corner, about
500 um. The configuration master sits with the packet engine's region at
the corner; placing it at the crossbar, or giving the tile read data one
more register on the top's side (its read latency is fixed at two cycles
by the specification, so the master would take it a cycle later), closes the
first. The scan pins of the tile chains belong on the south edge below
their tiles rather than in the corner's row of pins.

Clock slew. One leaf of the merge buffer of bank 0 drives six registers at
70 ps at the typical corner; its buffer needs one size up, as the tile's
SRAM leaf got in ``signoff_tile_1``.

IR drop. The drop is at the tiles' M6 supply pins under the M7 and M8
straps, between M9 straps that stand 100 um apart for each rail. The bump
pitch is fixed at 50 um by the requirement, so the next grid needs more M9
straps per bump column or wider M8 straps over the tile row.

``drc``, ``levels`` (on the tile's own passing run) and ``goals`` passed as
well. ``record`` failed because the rebuilt layout moved setup slack, wire
length and the exception counts from the figures recorded on the earlier
layout; it is pending until the layout is final. The whole check lines are
in ``signoff_mbist_top.txt``.

``make targets`` on both levels' runs then passed the Vt mix (2.0% SLVT
overall), the floorplan figures and the virus duties, and failed the IR
shares at 1.25 times the virus power (top 2.82% and 2.73% against 2.25%;
both levels together 3.16% and 3.06% against 3%) and one SRAM setting: the
capture SRAMs' own power on this run gives 2.9 mW to add, where the run used
2.8 mW. The configuration now has 2.9 mW.
