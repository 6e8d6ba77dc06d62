eco_2_function: TOP_STATUS [8] on the patched sources
======================================================

ECO 2 adds drop seen to ``TOP_STATUS`` as bit [8]. It is 1 once a capture
bank in stop mode has dropped a record since the last accepted ``START``
or ``rst_bist_n``, and it changes on the same clock edge as the
``CAPTURE_DROPS`` counter that counts the drop. In the RTL it is one
register, ``drop_seen``, beside the counters in ``mbist_top_registers``.
The counters register their step first and add it a cycle later, so we
set ``drop_seen`` from the held steps of counters 0 to 3 (a new
``held_step`` port of ``mbist_counter``) and not from ``drop_event``,
which would set it a cycle early. A clear (reset or start) in the same
cycle wins, as it does for the counters.

The 2.0 sources stay as they are. ``make eco-sources`` copies rtl/, tb/,
models/ and the specification into build/mbist_top_eco2/src and applies
the two patches there without fuzz. designs/mbist_top_eco2.json names the
patched copies, and signoff/mbist_top_eco2.toml is the sign-off
configuration.

Patches
-------

eco/drop_seen_spec.patch was written first, against the specification
(Top registers and Capture banks), the reference model and the bench. It
only adds lines::

   doc/interface.rst   |   12 ++
   tb/mbist_ref_pkg.sv |   41 +++++++++
   tb/mbist_tb.sv      |  246 +++++++++++++++++++++++++++++++++++++++++++++++++++
   3 files changed, 299 insertions(+)

eco/drop_seen_rtl.patch gives the change request as its reason on its
first line::

   rtl/top/mbist_counter.sv       |    6 +++-
   rtl/top/mbist_top_registers.sv |   60 ++++++++++++++++++++++++++--------------
   2 files changed, 44 insertions(+), 22 deletions(-)

Its deletions are the last port of the counter, the port connections of
the five counter instances (realigned for ``held_step``) and the
``TOP_STATUS`` term of the read mux.

Bench checks
------------

Two rules of sign-off's design check shaped the checks. The bench has
twelve runs at most and 2.0 already has twelve, so no run was added and
the checks sit in existing runs. The bench may not reach inside the
design either, so bit [8] can't be compared with the counters in every
cycle by a probe. It is checked in two ways instead:

- Every top register read of every run goes through a monitor. Between
  one ``START`` or ``rst_bist_n`` and the next, [8] and the drop counters
  only rise, so no read may contradict an earlier one: [8] read 0 after
  a ``CAPTURE_DROPS`` read non-zero, [8] falling, or all four counters
  read 0 after [8] read 1 each fail. Bits [31:9] must read 0.
- In ``capture_full`` a test is started on a planned clk_bist edge and
  one register is read on cycle k after it, one test per cycle, as
  ``busy_by_cycle`` does for [6]. [8] over cycles 529 to 537 must match
  ``CAPTURE_DROPS`` 2 over the same cycles, so [8] rises on the counter's
  edge.

The reference model gives [8] once capture has ended
(``drop_seen_after``): a drop when more than 256 entries must be taken,
none when a bank gets 256 failing reads or fewer.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected
   * - every run
     - the monitor on each ``TOP_STATUS`` and ``CAPTURE_DROPS`` read
     - no contradiction, [31:9] = 0
   * - ``capture_full``, ``virus_workload``
     - every whole-word check of ``TOP_STATUS`` against the model
     - [8] from the model, judged on its own line
   * - ``capture_full``
     - the overfilled stop-mode test, then 300 cycles, ``SNAPSHOT`` and
       ``STOP``
     - [8] = 1 at the end of the test and still 1 later
   * - ``capture_full``
     - right after ``START`` of the wrap-mode test, and after it
     - [8] = 0
   * - ``capture_full``
     - each capture bank overfilled alone in stop mode (the stuck cells of
       ``fill_each_bank`` read twice, 256 cycles apart), then bank 0 in
       wrap mode
     - only ``CAPTURE_DROPS`` c non-zero, [8] = 1; wrap mode [8] = 0
   * - ``capture_full``
     - [8] and ``CAPTURE_DROPS`` 2 read on each of cycles 529 to 537
     - ``000011111`` for both
   * - ``capture_full``
     - a ``START`` moved up a cycle a test until it is taken (cycle 790,
       refused on 789)
     - [8] = 0 and ``CAPTURE_DROPS`` 2 = 0 after it
   * - ``reset_bist`` (all three runs)
     - a 1 ns ``rst_bist_n`` pulse with [8] set and ``TOP_STATUS`` on the
       read mux, READs of ``TOP_STATUS`` from the release on
     - first answered READ [8] = 0, then the reset values

A drop in the cycle before a ``START`` can't be made: ``START`` answers
``BUSY`` while the top is capturing, and drops happen only then. The
earliest ``START`` is the closest the host can come. In a development copy
of the bench with a probe (not the patched bench) its start pulse came 2
cycles after the last held drop step, so [8] had been set one cycle before
the clear.

The patched bench on the 2.0 RTL
--------------------------------

``make eco-bench-case`` builds the patched bench with the 2.0 RTL and
runs every run of the design file. ``capture_full`` and the three
``reset_bist`` runs must fail, every other run must pass, and every
failure must carry ``drop seen``. It passed (that is, the bench failed as
it should)::

  +test=capture_full                                   FAIL
    BENCH FAIL [29499.370 ns] capture_full: drop seen: TOP_STATUS reads 00000004 after a CAPTURE_DROPS read non-zero
    BENCH FAIL [29499.370 ns] capture_full: drop seen: stop mode: TOP_STATUS reads 00000004, expected [8] = 1 from the model
    BENCH FAIL [29895.370 ns] capture_full: drop seen: stop mode, 300 cycles, SNAPSHOT and STOP later: TOP_STATUS reads 00000004, expected [8] = 1
    BENCH FAIL [46895.370 ns] capture_full: drop seen: capture bank 0 overfilled alone in stop mode: TOP_STATUS reads 00000004, expected [8] = 1 from the model
    ...
    BENCH FAIL [65497.117 ns] capture_full: drop seen: by cycle: TOP_STATUS [8] reads 000000000 against CAPTURE_DROPS 2 000011111
    BENCH FAIL capture_full: 17 errors
  +test=reset_bist                                     FAIL
    BENCH FAIL [42743.370 ns] reset_bist: drop seen: drop seen before rst_bist_n: TOP_STATUS reads 00000004, expected [8] = 1
    BENCH FAIL reset_bist: 1 errors
  (the other two reset_bist runs alike; the other eight runs PASS)
  the ECO bench failed on the 2.0 RTL at its drop seen checks only, as it should

The target also failed, as it should, when given the patched RTL
(``capture_full passed on the 2.0 RTL``) and when given a capture bank
that never sets its wrapped flag (``virus_workload failed for another
reason``). Outside make, the patched bench was run on wrong registers:

=========================================================  ====================================================
Wrong ``drop_seen``                                         Caught by
=========================================================  ====================================================
set from ``drop_event``, a cycle early                      by cycle: ``000111111`` against ``000011111``
set from the counters' values, a cycle late                 by cycle: ``000001111`` against ``000011111``
set a cycle late from a register after the held step        by cycle
bank 0 or bank 3 left out of the OR                         bank 0 (or 3) overfilled alone, and the monitor
bank 2's held step stuck at 1, or bank 1's inverted         monitor, model, wrap mode after ``START``
cleared by reset only, or never                             wrap mode after ``START``, monitor, model
cleared by ``START`` only                                   first READ after ``rst_bist_n``, reset values
[8] stuck at 1                                              monitor, model, reset values
drop seen in [9] instead of [8]                             [31:9] = 0, [8] before ``rst_bist_n``
=========================================================  ====================================================

A set that wins over a clear in the same cycle passed every run. It
can't be told apart at the ports, because a held drop step never meets
a ``START`` (above) and a reset also clears the step behind it, so the
priority was checked by reading the RTL.

Function checks of the patched design
-------------------------------------

``signoff run signoff/mbist_top_eco2.toml --only
lock,design,bench,coverage,mutants --out build/signoff/eco2_function -j
4``, after ``make eco-sources``, in 339 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        16 of 16 items passed, 79 s
  PASS  coverage     3 of 3 items passed, 80 s
          note: 1 points in constant functions, or in code that constants switch off, are not counted
  PASS  mutants      2 of 2 items passed, 339 s
          note: survivor 14 (all): .../rtl/top/mbist_command_crossing.sv:76: u_command_crossing.alive stuck at 1
          note: survivor 96 (control): .../rtl/tile/mbist_tile_counter.sv:27: u_tile_2.g_generator[3].u_generator.u_active.count[26] stuck at 1 ...
  SIGNOFF PARTIAL mbist_top_eco2 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

================  ==========  =========================  ===================
Check             Bar         2.0 (build/signoff/        ECO 2
                              mbist_top)
================  ==========  =========================  ===================
bench             every run   16 of 16                   16 of 16
RTL runs, total   40 s aimed  11.3 s                     8.5 s
lines             90%         99.17%                     99.18% (964 of 972)
branches          90%         98.15%                     98.16% (374 of 381)
mutants, all      26 of 30    29 of 30                   29 of 30
mutants, control  14 of 20    19 of 20                   19 of 20
================  ==========  =========================  ===================

The survivors are those of 2.0, the crossing's ``alive`` flag and bit 26
of a tile's active count. No mutant of this draw falls in the new logic,
which is why the wrong registers above were run by hand. The virus run's
figures are those of 2.0 (power window 3,125 to 3,799 ns, 4,000 records
per kcycle).

``make eco-bench`` runs the same twelve runs on the patched RTL; all
passed, ``capture_full`` in about 1.1 s against 0.7 s in 2.0.

Synthesis and four-state check
------------------------------

``make eco-synth THREADS=4`` synthesizes the patched RTL with the top's
own settings into build/mbist_top_eco2/synth.v, the reference netlist for
equivalence:

========================  ==========================  ===================
                          2.0 (build/mbist_top)       ECO 2
========================  ==========================  ===================
cells                     21,320                      21,295
registers                 7,922                       7,923
area (um2)                33,556.7                    33,558.3
estimated clock miss      60 ps                       58 ps
========================  ==========================  ===================

The new register is ``u_registers.drop_seen$_SDFFE_PP0P_``. Its D input
is ``NOR2(AND5(drop_seen QN, the four held step QNs), clear)``, where the
held steps are the flip-flops
``u_registers.g_bank_counter[0..3].u_counter.step_held$_SDFF_PP0_``. The
cell count fell by 25 for the same logic plus the new term, which we put
down to synthesis choosing differently on the changed hierarchy.

``make eco-xcheck`` ran the four-state simulation on the patched RTL in
build/verif/xcheck_eco2::

  1582 clk_bist and 359 clk_host cycles judged, 0 unknown outputs or protocol errors
  XCHECK PASS

Not checked here
----------------

- The four-state simulation judges control outputs, not read data, so
  the reset of ``drop_seen`` is judged by the bench (the reset values and
  the READs after ``rst_bist_n``), not by it.
- The cycle numbers of the ``capture_full`` checks (529 to 537, 787 to
  790) hold at the run's 0.909 ns period. At another period the span
  check would fail and say so.
- Gate-level runs, equivalence, the RTL check and every layout check,
  which need the ECO's layout (build/mbist_top_eco2/final.def and
  final.gds).
