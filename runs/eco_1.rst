eco_1: ECO 1 on the routed top, and its sign-off
================================================

ECO 1 adds the capture summary to ``TOP_STATUS`` ([2] any bank full, [3]
any bank wrapped) on the routed top of release 1.0, without reopening the
layout. The function side (patches, bench, the failing run on the 1.0
RTL) is in ``eco_1_function``. This record covers the layout stage and the
sign-off of the ECO'd top, made at commit ``e912468`` on the start
database that ``make top-route`` builds from the 1.0 scripts (DEF sha256
``f939e0f7...``, the released one).

The patch
---------

In the routed netlist, the D inputs of ``u_registers.read_data[2]`` and
``[3]`` are driven by the old read mux, which gives 0 at address 0 and in
reset. The term that the RTL adds there is ``address == 0 & ~reset &
|full`` (``|wrapped`` for [3]), so it is ORed in front of each D pin. Every
source is taken from a net that already carries it, nearest the two
registers: the complements of the command header bits that form the
register address and of the banks' flags, from the registers' QN pins or
their buffers, and the active-high ``clk_bist`` reset from the tree of the
reset synchronizer's output select, which the registers' own reset logic
uses. A fresh synthesis of the patched RTL (``make eco-synth``) is only the
reference for equivalence; none of its gates is copied.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Placed at (um)
   * - ``eco1_top_status_address_low``, AND4x1
     - complements of address bits 3 to 0 all high
     - (195.210, 88.560) R0
   * - ``eco1_top_status_address_high``, AND4x1
     - complements of address bits 7 to 4 all high
     - (170.370, 76.140) R0
   * - ``eco1_top_status_full_flags``, AND4x1
     - no bank full
     - (222.426, 88.020) R0
   * - ``eco1_top_status_wrapped_flags``, AND4x1
     - no bank wrapped
     - (207.900, 89.910) MX
   * - ``eco1_top_status_full_gate``, NOR2x1
     - a bank full, out of reset
     - (181.332, 96.120) R0
   * - ``eco1_top_status_wrapped_gate``, NOR2x1
     - a bank wrapped, out of reset
     - (180.468, 96.120) R0
   * - ``eco1_top_status_bit_2``, AO31x2
     - old D of ``read_data[2]`` OR the full term
     - (182.304, 92.070) MX
   * - ``eco1_top_status_bit_3``, AO31x2
     - old D of ``read_data[3]`` OR the wrapped term
     - (183.978, 92.340) R0

All cells are LVT, as the read mux around them. Each took the run of fill
nearest the mean of its pins (within 1 um of it), on the row's
orientation; 11 fill cells gave way and the gaps were refilled, and no
start cell moved. The 27 nets of the patch are its 8 new nets, the two old
D nets, which lose the D pin, and 17 nets that gain a pin: ``net4757``,
``net8147``, ``net871``, ``_06781_``, ``_18049_``, ``_06783_``,
``net4879`` and ``_06785_`` (address bits 0 to 7), ``_07788_``,
``net9144``, ``_07793_`` and ``_07795_`` (no bank full), ``_07824_`` to
``_07827_`` (no bank wrapped) and ``net2651`` (reset). These figures are
the goals of the ECO's configuration: 8 cells added, 27 nets rerouted, and
none moved, removed or resized.

Routing only the patch
----------------------

The router moves wires beside changed nets to make way. So the route runs
in a scratch database: every other net is made special, and the wiring of
the 13,056 nets that reach into the patch's window (its pins plus 15 um)
is copied shape by shape (304,079 shapes) into fixed special wiring. Only
the 27 nets are routed, with 0 violations, and their wiring is spliced into
the edited design's DEF, whose every other line is kept. The spliced
design was checked with 0 wiring faults and 0 router violations, and the
flow's final report and GDS steps then ran on it into
build/mbist_top_eco1. The whole stage takes under a minute and gives the
same DEF on every run.

The patch's wiring is 621 um: 5 um on M2, 9 on M3, 286 on M4, 157 on M5,
161 on M6 and 1 on M7, with 547 vias. M1 changed only by the vias that
reach the new pins. M8 and M9 did not change. Sign-off's ``frozen`` check
found no change outside the 27 nets on any layer (M1 27 nets, M2 to M4 27,
M5 26, M6 13, M7 4), and none to ports, placement, pins, pin order,
outline or clock tree.

The first version took the reset at the last stage of the synchronizer.
That loaded the root of the whole reset distribution (``_07884_``), and
with couplings counted twice (``make crosstalk-bound``) the reset path to
``g_bank[2].u_crossbar.out_full`` fell to -7.0 ps. It also ignored in test
mode the reset pin that the bypass selects, unlike the RTL, which the
equivalence checks do not see because they hold ``test_mode`` at 0. The
reset now comes from a leaf of the selected reset (``net2651``, 22 loads),
and the coupling bound of the ECO'd top equals that of 1.0.

Timing of the changed registers
-------------------------------

``make eco-patch-timing``, flat over both levels, in func (shift and
capture give the same hold and more setup):

==============================  ========  ========
Path end, check                 1.0       ECO 1
==============================  ========  ========
``read_data[2]`` D, setup, SS   +199.5    +145.7
``read_data[2]`` D, hold, FF    +54.8     +44.8
``read_data[3]`` D, setup, SS   +190.3    +131.6
``read_data[3]`` D, hold, FF    +50.9     +45.4
==============================  ========  ========

The AO31 in front of each D pin costs the old read mux about 55 ps at SS,
and the new paths from the address and flag registers meet it with more
than 90 ps.

Sign-off
--------

Both whole runs were made with ``--record`` (``signoff_tile_5`` on the
tile with the bench of this release, and this run on
signoff/mbist_top_eco1.toml), because the ECO's configuration had no row
yet::

  PASS  frozen       16 of 16 items passed, 131 s
  PASS  equiv        6 of 6 items passed, 229 s
  PASS  rtl          6 of 6 items passed, 240 s
  PASS  grid         7 of 7 items passed, 256 s
  PASS  slack        57 of 57 items passed, 306 s
  PASS  ir           2 of 2 items passed, 887 s
  PASS  mutants      2 of 2 items passed, 1608 s
  PASS  drc          3 of 3 items passed, 2038 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mbist_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

  SIGNOFF PASS mbist_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A trial run before it (not recorded) failed ``grid`` and ``ir``: the
script had not tied the new cells' supply pins to VDD and VSS, so 16 pins
sat on no net and their current could not be counted. The edit step now
ties them, and fill's too.

Before and after
----------------

The top of 1.0 is ``signoff_top_4`` (sign-off) and ``top_route_3`` (flat),
the ECO'd top this run and the ECO's checks on build/mbist_top_eco1.

==============================================  ==============  ==============
Figure                                          1.0             ECO 1
==============================================  ==============  ==============
top setup at SS, func / shift / capture         +50.5 / +556.6  +50.5 / +556.6
                                                / +50.5 ps      / +50.5 ps
top hold at FF, every mode                      +6.9 ps         +6.9 ps
flat setup at SS, func / shift / capture        +36.3 / +545.8  +36.3 / +545.8
                                                / +37.1 ps      / +37.1 ps
flat hold at FF, every mode                     +6.7 ps         +6.7 ps
insertion to the farthest tile flip-flop, SS    597.6 ps        597.6 ps
skew over both levels, SS / FF                  52.0 / 48.3 ps  51.9 / 47.9 ps
top clock slew at TT                            55.1 ps         55.1 ps
static drop, VDD / VSS                          1.424 / 1.667%  1.424 / 1.667%
virus power                                     151.9 mW        151.9 mW
placed cells of the top                         29,409          29,417
coupling bound, flat func setup at 2x           +2.9 ps         +2.9 ps
==============================================  ==============  ==============

Skew moved by a few tenths of a ps, because the patch's new wires add
coupling capacitance to clock wires beside them; the clock tree's cells,
places and wiring did not change. ``make eco-clock-check``,
``eco-flat-timing``, ``eco-tile-exposure`` (0 top nets over the tiles, 9
beside their pins), ``eco-scan-sim`` (every chain of both levels,
``read_data[3:2]`` among them), ``eco-xcheck`` and ``eco-targets`` all
passed on build/mbist_top_eco1. The picture of the patch's region is
doc/images/mbist_top_eco1_patch.png (``make eco-image``).

Not checked: the ECO's effect on crosstalk beyond the delay bound, and any
test-mode behaviour of the new term beyond what the scan shift and capture
mode timing cover, since both equivalence checks hold ``test_mode`` at 0.
