speed_1: both levels laid out at 833 ps
========================================

Each trial built the tile and then the top from their floorplans
(``make tile-route tile-abstract top-route BUILD=build/trialN``), and
``make gap-reading`` then timed the routed pair at 1x and in the coupling
bound's split reading, every mode, at each level and flat. The outlines,
pins and pin order are those of release 2.1 in every trial. A trial takes
about 5 minutes to build and 5 to read on this machine, so each idea was
judged on routed layouts with extracted couplings, not at placement or
global route alone.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Setup 1x, tile / top / flat (ps)
     - Setup split, tile / top / flat (ps)
     - Hold split, tile / top / flat (ps)
     - SLVT, tile / top
     - Cells, tile / top
   * - ``trial_1``
     - RTL of 2.1 (``2eff804``), tile budgets from 2.1 at 833 ps, setup
       margin 20 ps in the tile and 40 ps at the top
     - +19.4 / +92.9 / +63.2
     - +6.4 / +29.3 / +29.3
     - -3.4 / -7.6 / -7.6
     - 1.3% / 3.8%
     - 20,220 / 28,711
   * - ``trial_2``
     - stopped at the top's global route: no register matched the new
       hold sink pattern
     -
     -
     -
     -
     -
   * - ``trial_3``
     - RTL of 3.0 (``3a13e97``), budgets from ``trial_1``'s top, SLVT
       recovery, 12 ps more hold at the input buffers' entries, 20 ps more
       at the tile's link inputs
     - +93.6 / +42.4 / +42.4
     - +72.1 / -25.8 / -25.8
     - -2.0 / -15.3 / -15.6
     - 0.0% / 0.2%
     - 20,197 / 30,804
   * - ``trial_4``
     - budgets from the most of trials 1 and 3, setup and recovery margin
       75 ps at the top, hold margin 12 ps, 50 ps more at the scan inputs,
       30 ps more at the tile's link inputs
     - +38.8 / +73.4 / +73.4
     - +21.9 / -14.4 / -14.4
     - +3.6 / -5.7 / -6.1
     - 0.0% / 0.3%
     - 20,132 / 32,072

   * - ``trial_5``
     - budgets from trials 1, 3 and 4, hold margin 16 ps, entries 10 ps
       more, every net from 100 um spaced
     - +44.2 / +75.4 / +70.4
     - +8.5 / -7.6 / -7.6
     - +1.9 / +3.5 / +3.5
     - 0.4% / 0.2%
     - 20,251 / 33,648
   * - ``trial_6``
     - as ``trial_5``, spacing from 150 um again with the register file's
       read-back and the unload reader's address spaced
     - +44.2 / +76.7 / +70.4
     - +8.5 / -21.6 / -21.6
     - +1.9 / +1.4 / +1.4
     - 0.4% / 0.2%
     - 20,251 / 33,693
   * - ``trial_7``
     - budgets from trials 1 and 3 to 6
     - +37.5 / +76.7 / n/a
     - not read
     - not read
     - 0.0% / 0.3%
     - 19,994 / 32,707
   * - ``trial_8``
     - as ``trial_7``, setup and recovery margin 100 ps; stopped at global
       route, where the repair left -233.9 ps
     -
     -
     -
     -
     -
   * - ``trial_9``
     - as ``trial_7``, a merge bank's clock tap searched beyond 60 um
       where every near tap is late
     - +39.2 / +78.5 / +74.1
     - +28.3 / -27.4 / -27.4
     - +3.8 / +2.9 / +3.0
     - 0.0% / 0.3%
     - 19,994 / 32,707
   * - ``trial_10``
     - as ``trial_9``, 40 ps more setup margin at the read-back registers
       through the repair at global route
     - +39.2 / +75.4 / +74.1
     - +28.3 / -34.0 / -34.0
     - +3.8 / -1.6 / -1.6
     - 0.0% / 0.2%
     - 19,994 / 32,839

Setup is the worst of ``func`` and ``capture`` at the slow corner; hold
the worst of every mode at the fast corner. ``shift`` keeps more than
78 ps of setup in every trial.

Cause and fix
-------------

``trial_1`` passed setup in the split reading, but only because the
repair left most paths far above its 40 ps. Once the SLVT recovery
returned every cell that kept 40 ps (``trial_3``: 990 SLVT cells to RVT
and 62 to LVT at the top), many paths sat at 40 ps at 1x, and the split
reading took up to 68 ps from the register file's read-back
(``u_command_crossing.command_header[2]`` to ``u_registers.read_data[14]``,
-25.8 ps). On release 2.1 the loss from 1x to split reached 72.6 ps
(``gap_1``), so from ``trial_4`` the top's setup repair and its recovery
keep 75 ps. The remaining setup misses of ``trial_4`` are two long
cross-die runs, the register file's read-back into the config master
(-14.4 ps) and the unload reader's address into capture SRAM 2 (-7.9 ps),
whose nets were shorter than the 150 um from which nets are spaced.

Hold in the split reading fails where a capturing leaf parts from the
launching one high in the tree: the input buffers' entries on their gated
leaves, 70 ps after the crossbar's registers that feed their scan hops
(``g_bank[3].u_crossbar.out_record[86]`` to
``g_input[1].u_input_buffer.g_entry[3].record[106]``, -7.6 ps in
``trial_1``), the tiles' records into the same entries, and the scan
inputs' hops. The entries and the scan inputs get more hold margin of
their own (``COUPLING_HOLD_SINKS``, ``COUPLING_HOLD_PORTS``), and the top's
hold margin went from 6 to 12 ps.

The tile's budgets follow the top's measured side of each port group
(``make port-sides``). The top's side moves with each layout of the top:
``rec_data`` took 483.9 ps in ``trial_1``, 566.7 ps in ``trial_3`` and
534.4 ps in ``trial_4``, and ``rst_bist_n`` 541.9 ps in ``trial_4``. So
each budget takes the most of the trials plus 20 ps, and the final
layout's sides are checked against it. In ``trial_3`` the tile's budgets
from ``trial_1`` were below the top's sides on eight groups, which is the
review's concern: the tile's reading of those ports was kinder than the
boundary.

With the top's hold margin at 16 ps and the entries' at 26 ps in all
(``trial_5``), hold passed the split reading at every level and flat, and
it has since. Spacing every net from 100 um left one setup endpoint 7.6 ps
short in the split reading, but it took routing room from the clock
trunk, whose global routes came out 29 ps later than the tree's estimate,
so the farthest tile flip-flop was clocked at 631.5 ps against 575 to
615 ps. ``trial_6`` went back to 150 um and spaced only the two runs
that had missed; the clock came out at 608.9 ps, and other read-back runs
missed by 21.6 ps. In ``trial_7`` the merge of bank 2's clock gates took
the least late of the ungated tree nets within 60 um, all of which were
late, and left the bank's gates 83 ps late, so the skew over both levels
read 103.7 ps. The merge now searches further where that happens, and
stops where a bank ends far from its aim (``trial_9``).

Four attempts at the remaining setup misses of the split reading, all on
the read-back runs into ``u_config_master``, ``u_registers`` and
``u_command_crossing``, missed: the repair's margin from 40 to 75 ps
(``trial_4``), spacing from 100 um (``trial_5``, which broke the clock),
spacing of the missed runs alone (``trial_6``), and 40 ps more setup
margin at the read-back registers through the repair (``trial_10``, worse
at -34.0 ps). A margin of 100 ps everywhere left the repair 233.9 ps short
(``trial_8``). These runs lose up to 106 ps from 1x to split, and the repair
meets them at 1x with 75 ps. ``trial_9`` read setup +74.1 ps flat at 1x
and +5.2 ps at twice the coupling, hold met in every reading, and the
split reading -27.4 ps on six endpoints of ``func``
(``u_config_master.tile_rdata[117]`` to
``u_config_master.response_data[21]``). Its top then failed sign-off's
electrical check (an input port without its buffer, and slews on the scan
enable tree), and the layout with those two fixes is the released one
(``closure_1``): split -18.3 ps on eight endpoints, bound +19.0 ps, hold
in the split reading +0.8 ps. The miss stands in signoff/pending as two
rows that ``make crosstalk-bound`` reads, and the README lists it.

IR drop on the first routed trial
---------------------------------

Sign-off's ``power`` and ``ir`` ran on ``trial_1``'s routed top with
``trial_1``'s tile signed off whole (``signoff run --only power,ir``),
before the tile was frozen::

    PASS  power  166.4 mW on the run test=virus_workload, mode func, corner TT
    PASS  ir     drop/VDD 1.6679 % (at most 1.8), 11.7 mV at u_tile_1 (214.821, 129.261)
                 drop/VSS 1.7449 % (at most 1.8), 12.2 mV at u_tile_0 (69.021, 128.877)

Release 2.1 read 1.516% and 1.586%, so the drop grew by 1.10 times, as the
1.2/1.1 scaling of the SRAM powers gives, with the top's 3.8% SLVT of that
trial included (0.56 mW of leakage at TT). The worst points are in the
tiles, where the top draws each tile's current at its M6 pins, as on 2.1.
VSS keeps 0.055% (3% of the budget). The reading calls for no change to
the tile's M6 supply pins or the top's vias onto them, and the SLVT share
of the later trials is lower, so none was made; the margin is thin and the
final sign-off's ``ir`` is the judge.
