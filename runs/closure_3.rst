closure_3: the closure ECO on the routed top of 3.1
===================================================

``closure_2`` left three targets of 3.1 open on the top of ``faffee2``
(DEF ``75bf86e3...``): the coupling bound's split reading missed setup by
31.4 ps at the top and flat on three endpoints, tile 0's ``rec_ready``
reached the tile 365.0 ps after its mean clock against a budget of 360 ps,
and the spares were 1.51% of the top's cells, not about 1%. The paths of
the three endpoints and of the ``rec_ready`` run each passed one weak or
slow driver on a long wire (an INVx1 on 12.7 fF, RVT inverters on 20 to
30 fF). In seven trials of laying the top out again such misses moved
from one long run to another (runs/speed_2.rst). The spare clusters that
the insertion added one at a time at the farthest logic cell overlapped
more than the reach needed. So the routed top was changed in place, by a
scripted stage between the threshold trim and the final report (flow/eco_close.tcl, commit
``06448d2``).

The run: the project's build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` at ``06448d2`` (both levels rebuilt from nothing,
the tile to the byte of 3.0's, DEF ``4ae87f7d...``; the top to DEF
``99b3636d...``), both levels SIGNOFF PASS (tile 28, top 29 checks) and
every project check passed, ``setup-hold-buffers`` with its row open;
then ``make vt-leakage``. runs/signoff.csv holds the recorded figures.

What the ECO read and changed
-----------------------------

It timed ``func`` on the trimmed routed top with its own extraction, in the
split reading at the slow and fast corners and at one coupling at the slow
corner (build/mbist_top/eco_close.txt). Four endpoints read below its
setup target of 5 ps in the split reading, and ``rec_ready`` of tile 0 was
to gain 10 ps (the 5 ps of its miss and 5 in hand). On each worst path it
tried every stronger drive of each cell's function in RVT and LVT and kept
the smallest change that brought the path to its mark:

.. list-table::
   :header-rows: 1

   * - Path, split reading before
     - Cell
     - Change
     - Gain in the ECO's reading
   * - ``u_config_master.tile_rdata[105]`` to ``response_data[9]``,
       -31.4 ps
     - ``rebuffer1264``, the repeater behind the tile-read register that
       drove 12.7 fF at a slew of 143 ps
     - INVx1 to INVx2 (RVT)
     - 40.3 ps
   * - ``u_unload_reader.read_address[6]`` into capture SRAMs 3 and 2,
       -7.5 and -2.4 ps
     - ``_22977_``, the first inverter behind the address register
     - INVx4 RVT to its LVT twin
     - 20.0 ps
   * - ``merge_empty`` read-back register, +1.7 ps
     - ``rebuffer1992``
     - INVx1 RVT to its LVT twin
     - 36.0 ps
   * - tile 0's ``rec_ready``, 365.0 ps side
     - ``_23557_``, an inverter on the run from input buffer 0's register
     - INVx4 RVT to its LVT twin
     - 19.7 ps

The LVT twins have the outline and pins of the RVT cells, so they kept
their wires; the INVx2 fitted where it stood. Split hold at the fast corner
stayed at +5.8 ps and no slew limit was newly broken. It then kept 41 of
the 51 spare clusters, the fewest that the greedy cover and its pruning
found to hold every logic cell within 30 um of a cluster centre, and
removed the other ten (85 cells) with their tie nets: clusters 39 to 46,
among the 27 that the first pass had added one at a time at the farthest
logic cell after its 20 grid clusters, and 48 and 49 of the four that the
second pass added after the global route's repair. Seven nets were routed again, with no routing or antenna fault.

A first run of the stage routed again every net of a resized cell, twins
included: the ``rec_ready`` run was rerouted and its side rose to
370.8 ps instead of falling. Since a threshold twin in place changes no
pin, the stage keeps those wires, and the side then fell to 345.4 ps.

Before and after
----------------

3.1 before the ECO is ``closure_2`` (the released layout of ``faffee2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure_2``
     - ``closure_3``
   * - top setup at SS, ``func`` / ``shift`` / ``capture``
     - +88.6 / +224.7 / +88.6 ps
     - +88.6 / +224.6 / +88.6 ps
   * - top hold at FF, every mode
     - +10.4 ps
     - +10.4 ps
   * - flat setup at SS, ``func`` / ``shift`` / ``capture``
     - +74.1 / +212.2 / +74.1 ps
     - +74.1 / +212.2 / +74.1 ps
   * - flat hold at FF, every mode
     - +7.6 ps
     - +7.6 ps
   * - coupling bound, setup at 2x, top / flat
     - +3.5 / +3.5 ps
     - +29.5 / +29.5 ps
   * - coupling bound, hold at 0x, top / flat
     - +10.5 / +7.3 ps
     - +10.5 / +7.3 ps
   * - split reading, setup, top / flat
     - -31.4 / -31.4 ps (open, 3 endpoints)
     - +6.3 / +6.3 ps, met (``u_config_master.tile_rdata[95]`` to
       ``response_data[31]``)
   * - split reading, hold, top / flat
     - +5.8 / +3.8 ps
     - +5.8 / +3.8 ps
   * - tile 0's ``rec_ready`` side against its budget of 360 ps
     - 365.0 ps (open)
     - 345.4 ps, met; every port group within its budget
   * - insertion to the farthest tile flip-flop, SS
     - 608.7 ps
     - 608.7 ps
   * - skew over both levels, SS / FF
     - 47.6 / 40.3 ps
     - 47.6 / 40.3 ps
   * - hold buffers, tile / top
     - 1,176 / 2,370
     - 1,176 / 2,370
   * - hold buffers on the 20 worst setup paths, flat
     - four, on paths of 76.3 ps or more (open)
     - four, on paths of 76.5 ps or more (open)
   * - cells of the top (spares apart) / spares
     - 29,332 / 442 (1.51%, 51 clusters, 27.0 um)
     - 29,332 / 357 (1.22%, 41 clusters, 29.8 um)
   * - SLVT share, tile / top / overall
     - 0.0% / 0.4% / 0.1%
     - 0.0% / 0.4% / 0.1% (6, 103 and 127 cells)
   * - cell area of the top
     - 5,175.8 um2
     - 5,167.6 um2
   * - leakage at TT of the top, sign-off's power report / ``make vt-leakage``
     - 0.5337 / 0.5331 mW
     - 0.5337 / 0.5330 mW
   * - virus power at 833 ps, top with its tiles
     - 167.205 mW
     - 167.194 mW
   * - static drop at the virus power, top VDD / VSS
     - 1.675% / 1.752%
     - 1.675% / 1.752%
   * - both levels summed at 1.25 times, VDD / VSS
     - 2.463% / 2.548%
     - 2.463% / 2.548%
   * - outline, pins and pin order of both levels against 3.0
     - equal
     - equal

3.0's figures (``closure_1``) stand beside 3.1's in runs/closure_2.rst;
against them the virus power (167.368 mW) and leakage (0.5456 mW) of the
top are still higher than 3.1's.

Checks
------

``make spare-check`` now judges the share as well as the wiring, clock
and reach: about 1% is read as 0.75 to 1.25% of the design's cells. The
tile reads 1.09%, the top 1.22%. ``make spare-share-case`` copied the
tile's first five clusters as five more (1.32%) and the check failed on
the share, as it should. The rows of the split reading and of
``rec_ready`` left signoff/pending, since nothing fails under them any
more; before they left, ``make crosstalk-bound`` and ``make port-sides``
failed each as a row with nothing under it.

Open
----

- Four hold buffers stand on four of the 20 worst setup paths flat, the
  least of them with 76.5 ps of setup where the worst path, inside a tile,
  has 74.1 ps (signoff/pending).
- The spare share of 1.22% sits near the top of its window: at 30 um the
  greedy cover keeps 41 of the top's 51 placed clusters, since the top's
  logic runs along the whole south band and into the channels. Only the
  placed clusters were chosen from; no cluster was moved or added.
- The ECO judged ``func`` alone; ``capture`` reads the same paths, and
  sign-off and the project's checks read every mode afterwards.
