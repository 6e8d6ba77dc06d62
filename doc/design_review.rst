Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and rows DR-11 to DR-14 come from a second pass over the revised plan.
Rows EC-1 to EC-5 come from the review of the plan for ECO 1, the
``TOP_STATUS`` summary bits made on the routed top of release 1.0, and rows
R2-1 to R2-5 from the review of the plan for release 2.0, the next base
layout with a smaller top, spare cells and the coupling bound closed. Rows
E2-1 to E2-4 come from the review of the plan for ECO 2, ``TOP_STATUS``
[8] made from the spare cells of the routed 2.0 top, rows S3-1 to
S3-5 from the review of the plan for release 3.0, ``clk_bist`` at 833 ps,
and rows R31-1 to R31-4 from the review of the plan for release 3.1, the
read-back, tile-read and unload stages and the hold margins by path class.
Each row is a fault that was shown with a failing case. The fix is in
doc/plan.rst and doc/interface.rst. A serious fault would lose data or miss
a requirement, and a minor one costs margin or miscounts a figure.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``FIFO_DEPTH`` 8 the first plan's high-water mark was one
       record. With the link blocked and every read of a ⇕(r0) element
       failing, the FIFO that passed the mark held 2 records while 7 more
       came down the pipeline and the hold loop, so 9 records met 8
       entries.
     - serious
     - Each issued read reserves an entry, freed in S4 when no record is
       made. The hold compares the reserved count with ``FIFO_DEPTH`` - 2,
       derived cycle by cycle in the plan.
     - ``+test=collision``, where three links get a quarter of one capture
       bank through a whole r0 element, so each running FIFO climbs to the
       mark again and again, with ``STALL_CYCLES`` checked at a snapshot
       against ``RUN_CYCLES`` less ``BANK_ACTIVE_CYCLES`` and the log
       compared record for record with the reference model,
       ``+test=overflow`` with bursts of three records a cycle per
       tile, tile assertions that no FIFO is written while full and no count
       passes ``FIFO_DEPTH``, record-path model
   * - DR-2
     - The hold released only when every FIFO held at most one record, and
       new records took about eight cycles to arrive. Each link was busy 64
       to 67% of the time and the top took about 2,575 records per kcycle
       instead of 4,000. A lone fail held all four banks for a cycle.
     - serious
     - The reservation of DR-1. The hold now falls while five records still
       wait, and a lone fail stays below the mark.
     - ``+test=virus_workload`` (``records_per_kcycle`` and the link busy
       fractions), ``+test=algorithms`` and ``+test=merge`` with sparse
       planted fails and ``STALL_CYCLES`` at 0
   * - DR-3
     - ``rec_ready`` is registered in the top and again in the tile, so two
       records still arrive after it falls. When tile t failed only in bank
       t, all four links met at one capture bank and a two-entry slice lost
       a record for each extra cycle of waiting.
     - serious
     - A four-entry input buffer whose registered ready is high while it
       holds at most one record. A beat is ``rec_valid`` high while the
       tile's registered copy of ready is high.
     - ``+test=collision`` compared record for record with the reference
       model, input buffer assertion, both ready registers in the
       record-path model
   * - DR-4
     - With link slices under the tiles, a losing input waited on a grant
       from an arbiter up to 390 um away. The round trip took 290 to 420 ps
       of wire plus about 700 ps of RVT logic against 834 ps.
     - serious
     - The links run register to register into input buffers beside the
       crossbar, so request and grant stay local.
     - Trial placement of the top, slow-corner paths from the input
       buffers through the crossbar arbiters
   * - DR-5
     - The throughput window took in read-free elements and the time after
       the 128-word bank had finished, so even a perfect design read at
       most about 3,843 records per kcycle, and with one background the
       window was empty.
     - serious
     - ``records_per_kcycle`` counts the records the merge buffers accept
       over the cycles in which all four input buffers hold a record.
     - ``+test=virus_workload`` prints the figure, and the goal requires
       4000
   * - DR-6
     - With every read failing, a tile makes about two records per cycle
       for a link that carries one. Tiles were held half the time and the
       collars ran in only 37 to 57% of cycles. Inverting the expected word
       also left every fail vector at all ones.
     - serious
     - The virus forces fails only at even addresses (about one record per
       tile per cycle) and XORs the expected word with alternating
       0x5555... and 0xAAAA... patterns.
     - ``+test=virus_workload`` prints each tile's held fraction, each
       link's busy fraction and each capture bank's write fraction
   * - DR-7
     - A ``clk_host`` reset 300 words into a 1,024-word unload left the
       ``clk_bist`` reader walking its range, and about 720 stale words came
       back ahead of the next response. A ``clk_bist`` reset during an
       unload left an announced response without its words.
     - serious
     - The host reset also clears the unload reader and any request in
       service. A ``clk_bist`` reset pads the response to its announced
       length and closes it with status ``RESET``.
     - ``+test=reset_host`` and ``+test=reset_bist``, each from the middle
       of an unload and followed by a command in the first cycle after the
       reset ends
   * - DR-8
     - The merge buffer wrote out its oldest entry on every idle cycle.
       Under March B a cell stuck at 1 fails at operations k and k+4 of one
       element, and the entry left in between, so the repeat took a second
       capture entry.
     - serious
     - An entry leaves only on a miss into a full buffer, after 64 cycles or
       at the flush. A record that hits the entry being written out merges
       into the written copy.
     - ``+test=merge`` (March B, one record per element with the right
       merge count), merge-buffer model
   * - DR-9
     - The fakeram Liberty already charges about 3 mW per macro on its
       clock pin, and sign-off adds ``power.macro_mw`` on top, so SRAM power
       was counted twice.
     - minor
     - ``macro_mw`` is the requirement's figure less the macro's own
       Liberty power on the virus run, and nothing where the Liberty power
       is higher.
     - The IR run record, with the derivation per macro from sign-off's
       per-instance power (not run yet)
   * - DR-10
     - The merge lookup (12-bit compare, hit select, OR merge) takes about
       700 ps in RVT at the slow corner, after 105 ps from an RVT
       flip-flop.
     - minor
     - LVT flip-flops and clock buffers, the lookup placed beside its
       entries, SLVT only where placed timing asks for it.
     - Trial placement, worst slow-corner paths per unit
   * - DR-11
     - A 1 ns pulse on ``rst_bist_n`` during an unload became about three
       ``clk_bist`` cycles of reset, which the ``clk_host`` side, sampling
       every 4 ns, could miss. The unload FIFO's write pointer restarted at
       0 while its read pointer kept its value, so the host got stale words,
       and a pending configuration request waited forever. Passing the raw
       reset across instead let ``rst_host_n``, falling near a
       ``clk_bist`` edge, clear part of a configuration write's address or
       data while ``cfg_valid`` was still high.
     - serious
     - Both sides of each crossing take the AND of the two resets and
       catch it asynchronously in two flip-flops. A third flip-flop without
       asynchronous reset then drives every register of the side, so the
       assertion reaches them all on one edge and ``cfg_valid`` clears
       with its address and data. The ``clk_bist`` side leaves reset only
       after it has seen the ``clk_host`` side go into reset and come out.
     - ``+test=reset_bist`` and ``+test=reset_host``, each with a 1 ns
       pulse mid-unload and followed by a command in the first cycle after
       the reset, ``+test=reset_host`` cutting ``WRITE`` commands at ten
       offsets, and ``+test=reset_bist`` at a 0.6 ns ``clk_bist`` period,
       which failed before the ``clk_bist`` side waited. That the raw
       resets reach only the synchronizers' first stages is left to the
       sign-off crossings check, not run yet.
   * - DR-12
     - A ``STOP`` emptied the merge buffers while about 20 records per tile
       were still on their way, and the last of them then waited up to 64
       cycles to age out. "Still capturing" was not defined, so an
       ``UNLOAD`` queued behind the ``STOP`` was accepted and returned a log
       without those records and without an error.
     - serious
     - Capturing lasts until no tile is busy, every input buffer, crossbar
       register and merge input register is empty, and the merge buffers
       have been flushed last. An ``UNLOAD`` before that is answered
       ``BUSY``.
     - ``+test=overflow``, an ``UNLOAD`` directly behind a ``STOP`` with
       full FIFOs is answered ``BUSY`` until capture ends and then returns
       the complete log, ``+test=commands``, an ``UNLOAD`` while capturing
       is answered ``BUSY``, ``+test=collision``, with a ``STOP`` while
       every FIFO of all four tiles sits at the mark and their records go
       to one capture bank (``TOP_STATUS`` behind the ``STOP`` shows tile
       2 busy, the ``LINK_BEATS`` read next shows records of that tile
       still in its FIFOs, and the log matches the reference model), and
       with ``TOP_STATUS`` read on each of 16 cycles around the end of a
       test whose last read fails, where the tile's busy bit must fall once
       and stay low
   * - DR-13
     - Forced fail alternated its pattern over all reads, so with only even
       addresses forced each record of a rising element carried 0x5555...
       and each of a falling element 0xAAAA... The fail vector stayed
       constant for a 512-cycle element, and with the banks in step the
       link changed mostly every fourth beat. Half of each record barely
       toggled, so IR would be signed off on too little power.
     - serious
     - The pattern alternates on each forced read of a bank, and banks 1
       and 3 start with the opposite pattern to banks 0 and 2.
     - ``+test=virus_workload`` checks that the unloaded fail vectors
       alternate per bank, and its activity feeds the IR run
   * - DR-14
     - March C- finishes the 128-word bank 2 after 1,280 cycles and the
       others after 2,560, with no repeat. Bank 2 then idled for half the
       run, the first 128 cycles made no records, and in the last
       read-only element the tiles were held about a third of the time. The
       throughput figures leave out finished banks, held cycles and empty
       buffers, so they still passed while the averaged activity understated
       the power.
     - serious
     - Loop mode keeps bank 2 running, and the power activity is taken only
       over cycles 256 to 1,152 after the start, while all four banks run
       read-write elements.
     - ``+test=virus_workload`` prints ``virus_from_ns`` and
       ``virus_to_ns`` for the power window and fails when a bank-issue,
       link-busy or capture-write fraction in it is not close to 1
   * - EC-1
     - The top's grid has shapes on every layer from M1 to M9 (M1 and M2
       rails, M5 to M9 straps, via stacks from M2 up), and every new cell
       pin needs an M1 or M2 connection, so a [frozen] table that holds
       the grid's layers fails on the first new net.
     - serious
     - M8 and M9 are held whole, and M1 to M7 for every net but the
       patch's 27, which are listed under ``except`` with the reason.
     - The ECO's whole sign-off run ``eco_1``: ``frozen`` passes with 0
       changes on M8 and M9 and none outside the 27 nets on M1 to M7
   * - EC-2
     - A plain reroute rips up and moves wires beside the changed nets,
       clock trunks among them. With +6.9 ps of hold at the top a moved
       trunk can break hold and the insertion figure, while
       ``clock_tree`` still passes, because it compares cells, places and
       sinks only.
     - serious
     - Only the patch's nets are routed. In a scratch database every
       other net is special, with its wiring near the patch copied as
       fixed special wiring, and the new wiring is spliced into the edited
       DEF (``make eco-layout``).
     - The held layers in [frozen], and ``make eco-clock-check`` and
       ``make eco-flat-timing`` on the ECO's layout: insertion, skew and
       hold at FF equal those of 1.0
   * - EC-3
     - A fresh synthesis keeps register names but no gate or net names,
       so copying the changed registers' cones removes and adds again the
       whole read mux for those bits, which fails "no start cell
       removed".
     - serious
     - The patch is written against the routed netlist at the D inputs of
       ``read_data[3:2]``, keeping their synchronous reset, and
       equivalence with the resynthesized RTL proves it.
     - ``equiv`` and ``rtl`` of the run ``eco_1``, and its goals of 8
       cells added and none removed, moved or resized
   * - EC-4
     - The first stage wrote DEF, netlist and GDS only, while clock-check,
       flat-timing and the hand-off read the top's SPEF and report, and
       the 1.0 build still lies where they look, so they would pass on the
       wrong layout.
     - serious
     - The ECO stage extracts and writes its own DEF, netlist, SPEF, GDS
       and final report into build/mbist_top_eco1, and the checks are
       pointed there.
     - ``make eco-clock-check``, ``eco-flat-timing``,
       ``eco-tile-exposure``, ``eco-scan-sim``, ``eco-xcheck`` and
       ``eco-targets``, each naming the folder it read, and ``make
       handoff``
   * - EC-5
     - A new configuration's first whole run fails ``record``, because
       that needs a row of the configuration's name in the run table, and
       CI cannot record.
     - minor
     - Once the figures were final, the ECO's configuration was run once
       with ``--record`` and the table committed, ahead of the release
       runs.
     - The ``record`` item of the release runs of 1.1
   * - R2-1
     - The lock now holds the testbench with ECO 1's checks. A rebuild of
       ``v1.0`` or ``v1.1`` beside it fails ``lock`` on the two bench files,
       and ``--release`` needs ``lock`` to pass, so neither release could be
       rebuilt as released.
     - serious
     - An old release is rebuilt from its tag beside a lock folder that
       holds only the two limits files, the lock of its day. The README
       says how.
     - ``release_rebuild_1``: ``signoff lock`` at ``edcb37b`` passes beside
       such a folder and fails on the bench files beside the present lock
   * - R2-2
     - At 96,000 um2 the south band was to carry about 660 wires on about
       1,120 tracks, so a band sized by area would not route.
     - serious
     - The outline follows the global route's study, and the band is sized
       by the crossings it must carry. Standing SRAMs close M2 and M4, so
       they stand where few buses cross them.
     - ``floorplan_study_1``: five arrangements at 99,964 um2 to global
       route, overflow from 22,186 down to 1,294 tracks, the chosen one
       routed with no violation
   * - R2-3
     - Turned R90, the capture SRAMs' pins face the die's edge, and turned
       R270 their M4 pins lie on an edge along M4, where only the detailed
       router's pin access decides whether a via can reach them. Their
       rails no longer cross the M5 macro straps.
     - serious
     - R270 with an M6 macro grid across the rails, tried on a trial run
       before the rest of the flow. The pin access failed, so the capture
       SRAMs stand (R0 and MY).
     - ``floorplan_study_1``: grid, macros and placement checks pass on the
       turned trial, global routing stops with ``DRT-0073`` (1,068 pins
       without access), and OpenROAD's own pin access stops alike
   * - R2-4
     - A 173.7 um die has three bump rows against four, and the top's own
       power moves into a denser band, while release 1.0's VSS drop stood
       at 1.667% of 1.8%.
     - minor
     - A drop run on the trial before the chosen layout, with the outline
       to grow if the top passed 1.8%.
     - ``floorplan_study_1`` (sign-off's ``ir`` on the routed trial,
       1.583%) and the whole sign-off's ``ir``
   * - R2-5
     - Spare gates with tied inputs have constant outputs, a spare flip-flop
       with a tied clock leaves an unclocked endpoint, and extra registers
       must not stop equivalence.
     - serious
     - Spare flip-flops hang on clock leaves, all inputs on a tie net, and a
       trial insertion went through structure, ``equiv``, ``rtl`` and the
       early constraint check first. Open outputs are no constant outputs,
       so no ``[[allow]]`` entry is needed (one that matches nothing fails).
     - ``spares_1`` (each check on both levels' trials), ``make
       spare-check`` and the whole sign-off
   * - E2-1
     - A taken spare keeps its name (``spare_13_sdfh``), so the scan trace
       finds a spare on a chain and a chain one flip-flop longer than its
       balance rule allows, and the spare check fails every taken cell as
       an untied input and a wired output.
     - serious
     - The ECO's stage writes the spares it takes and the chain it changed.
       The spare check and the scan trace read both: a listed spare is a
       design cell, an unlisted one is held to every spare rule.
     - ``eco_2``: ``make eco-spare-check`` and ``make eco-scan-sim`` pass on
       the ECO'd top, and ``eco-spare-check-case`` and
       ``eco-scan-spare-case`` fail with the new flip-flop left off the
       list
   * - E2-2
     - Synthesis merged ``read_data``'s synchronous reset into the read
       mux's last gates, so a term of ``drop_seen`` and the address decode
       alone loads 1 during reset with the bit set and address 0x00
       selected, while the RTL loads 0.
     - serious
     - The term is ANDed with not reset, taken from the leaf of the
       selected reset that feeds ``read_data[8]``'s own reset gate, after
       the reset synchronizer's test-mode select.
     - ``equiv`` and ``rtl`` of the ECO's sign-off (``eco_2``), and the
       three ``reset_bist`` runs, which reset with the bit set and
       ``TOP_STATUS`` selected (``eco_2_function``)
   * - E2-3
     - Bit 8 of the read mux carries the capture pointers' full flags over
       long runs; two spare gates in series with them cost about 50 ps
       against 3.5 ps of split setup, and a metal-only change can resize
       nothing to win it back.
     - serious
     - The slack at ``read_data[8]``'s ``D`` and at every input of its last
       gates was read first, at 1x and split. The term enters the AND4 on
       the counters' side (242.6 ps split), and the patched placement is
       judged by the coupling bound before routing.
     - ``eco_2``: ``make eco-mux-slack`` before and after, the stage's
       judgement before routing, and ``make eco-crosstalk-bound`` on the
       ECO'd top (split +3.5 ps setup and +1.9 ps hold, as on 2.0)
   * - E2-4
     - ``mbist_counter`` registers its step before adding it, so a bit set
       from ``drop_event`` rises a cycle before ``CAPTURE_DROPS``, and with
       ``START`` in the next cycle it reads 1 while every counter reads 0.
     - minor
     - ``drop_seen`` is set from the counters' held steps, so both change
       on the same edge.
     - ``eco_2_function``: ``capture_full`` reads [8] and ``CAPTURE_DROPS``
       2 on each of nine consecutive cycles and both read ``000011111``,
       and every register read is checked against the earlier ones. The
       bench may not probe inside the design, so no assertion compares
       them in every cycle, and no drop can come in the cycle before an
       accepted ``START``, which is refused while capturing
   * - S3-1
     - The flat worst path at 909 ps is a one-cycle loop from input buffer
       2's ``head_request`` into input buffer 1's, 780 ps of data and
       +0.1 ps at 833 ps. Buffers moved beside their tiles would stand up
       to about 437 um apart, and every arbiter takes all four requests,
       so the loop would gain about 170 ps of wire.
     - serious
     - The four input buffers and the per-bank arbiters stay together in
       the crossbar's region. The request is decoded ahead of the late
       inputs, and ``pop`` no longer runs through the record mux's select.
     - ``gap_1`` (the loop alone: +0.1 ps at 1x, -5.2 ps split, flat),
       ``rtl_speed_1``, and the closure record's routed worst path through
       the arbitration, flat (``closure_1``)
   * - S3-2
     - The top's worst path leaves ``u_tile_1`` at ``rec_valid`` and
       passes 11 gates of top logic before ``head_request``, so the top's
       side of that port needs about 573 ps against the 360 ps that the
       500 ps budget assumed, and a tile change that costs 30 ps there
       passes the tile and fails the top.
     - serious
     - The ``rec_`` and ``cfg_`` budgets are the most of the top's measured
       side over the 3.0 trials plus 20 ps, the SLVT recovery leaves the
       tile's link registers and their cones alone, and every tile
       revision was timed flat.
     - signoff/mbist_tile.toml (the derivation), ``make port-sides`` on
       release 2.1 and on each trial (``gap_1``, ``speed_1``), and the
       released layout's sides against the budgets (``closure_1``)
   * - S3-3
     - The top's VSS drop scales from 1.586% to about 1.73% against 1.8%,
       and sign-off's ``ir`` needs routed nets, so the drop can't be judged
       before routing, while the top's grid over the tiles is full.
     - serious
     - The drop was read on the first routed trial of the 3.0 top, before
       the tile was frozen: 1.668% VDD and 1.745% VSS. It called for no
       change to the tile's M6 supply pins or the top's vias onto them.
     - ``speed_1`` (the trial's ``ir``) and the whole sign-off's ``ir`` of
       both levels (``closure_1``)
   * - S3-4
     - The flat and the top's worst setup paths end through a hold buffer
       at ``head_request[2]``, and SLVT on that cone shortens its early
       paths too, so a hold repair after the Vt change adds delay where
       setup is scarcest.
     - minor
     - Hold is repaired after the SLVT recovery, setup is read again after
       it, and the hold buffers are counted by cause. On the routed top a
       round after the closure ECO removes the hold buffers on the worst
       setup paths whose hold paths keep their margin without them
       (flow/eco_hold.tcl).
     - ``make setup-hold-buffers`` (no hold buffer on the 20 worst setup
       paths, flat) and ``make hold-causes`` on both levels
       (``closure_1``; again in ``closure_5``, after the round, where
       ``closure_2`` to ``closure_4`` had left three or four)
   * - S3-5
     - The locked bench does not guard the three-cycle stall loop. A
       high-water compare pipelined to four cycles with the mark lowered
       by one overflows no FIFO and passes every run.
     - minor
     - The stall loop is kept out of the RTL changes, the tile's FIFO
       assertions stay as they are, and doc/plan.rst says that the bench
       does not check the loop's length.
     - ``rtl_speed_1`` (the list of RTL changes, none in the tile) and
       rtl/tile/mbist_fail_fifo.sv unchanged since release 2.0
   * - R31-1
     - The locked bench's ``drop_by_cycle`` lands reads of ``TOP_STATUS``
       and ``CAPTURE_DROPS`` 2 on chosen ``clk_bist`` cycles and requires
       the two patterns to be equal. With the counters staged and
       ``drop_seen`` not, a read returns the count of one edge and [8] of
       the edge before, and ``capture_full`` fails.
     - serious
     - Every bit of every top register passes one register more on its
       way to ``read_data``: read-back copies at the banks, the status bits
       registered, and the counters, their snapshots and ``drop_seen``
       one cycle behind through their delayed steps, clear and snapshot
       strobe. doc/interface.rst states the one sample point of all top
       registers.
     - ``rtl_speed_2``: ``busy_by_cycle`` and ``drop_by_cycle`` first, on
       the first change, reading the same patterns as 3.0's RTL; the whole
       locked bench on every change; the failing case made on a copy with
       ``drop_seen`` undelayed (``000111111`` against ``000001111``)
   * - R31-2
     - 3.0 repaired every top endpoint to 16 ps, so an endpoint that read
       +8 ps in the split reading would read about -2 ps at a 6 ps base.
       The crossbar registers were 5.7 ps short of split hold at 12 ps, and
       the new tile-read stages capture a tile output as the entries do.
     - serious
     - Margins by path class (flow/hold_classes.tcl, COUPLING_HOLD_*): 16
       ps at the top's registers and on scan hops between leaves, 26 ps at
       every register that captures a tile output, 66 ps from the scan
       inputs, and the base of 6 ps only at the scan inputs of hops within
       one leaf.
     - ``speed_2`` (split hold read on the first trial, at each level and
       flat, and on every trial after), ``closure_2`` (split hold on the
       closure layout, and the hold buffers by cause against 3.0's)
   * - R31-3
     - The failing unload endpoints start in the unload reader, whose
       ``word`` and ``selected_bank`` fan out to the gates beside each SRAM
       and whose words come back about 200 um, so a stage on each SRAM's
       128-bit read data leaves that path in one cycle and costs 512
       flip-flops.
     - serious
     - Each bank registers a copy of the reader's select and its selected
       32-bit word beside its SRAM; the reader counts the added cycle and
       keeps one word in flight.
     - ``rtl_speed_2`` (commit ``f9a6d69`` names the unload endpoints of
       ``closure_1``), the bench's unload runs, and the split reading of
       ``closure_2``, where no endpoint of the unload word's path misses
       (the unload reader's address into SRAM 3, a path this change leaves
       alone, missed by 7.6 ps; the closure ECO met it, ``closure_3``).
       The review's failing case, a stage on the read data, was not laid
       out here.
   * - R31-4
     - The pointer's next value is 0x00 after ``START`` with nothing
       written as after the 256th write, so a ``full`` flag taken from it
       sets in the cycle after ``START`` and a bank in stop mode drops
       every record.
     - minor
     - ``full`` is set by the carry of the pointer's increment on an
       accepted write in stop mode, registered, cleared by ``START`` and
       reset as before.
     - ``make full-flag-proof`` (the flag equals 3.0's at every cycle, by
       induction; a copy with the flag from the next value fails), ``make
       top-rtl-equiv RTL_BASE=8837ad3`` on ``b21d076``, ``make
       top-full-equiv-case``, and the locked bench's stop-mode runs
