eco_1_function: TOP_STATUS [2] and [3] on the patched sources
==============================================================

ECO 1 adds two read-only bits to ``TOP_STATUS``: [2] is the OR of the four
capture banks' full flags and [3] the OR of their wrapped flags
(``CAPTURE_POINTER`` [8] and [9]). In the RTL this is the ``TOP_STATUS``
term of the read mux in ``mbist_top_registers``. The 1.0 sources stay as
they are; ``make eco-sources`` copies rtl/, tb/, models/ and the
specification into build/mbist_top_eco1/src and applies
eco/top_status_spec.patch and eco/top_status_rtl.patch there, without fuzz.
designs/mbist_top_eco1.json names the patched copies, and
signoff/mbist_top_eco1.toml is the draft sign-off configuration.

Bench checks
------------

The reference model gives the whole ``TOP_STATUS`` word once capture has
ended (``top_status_after``). A bank is taken as filled when at least 256
keys reach it, because every key takes an entry there at least once. The
checks sit in two of the existing twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Read
     - Expected
   * - ``capture_full``
     - after the 256 records of each bank, stop mode
     - whole word from the model, ``0x04``
   * - ``capture_full``
     - right after ``START`` of the overfilled stop-mode test, before any
       bank fills
     - [3:2] = 0, so ``START`` cleared [2]
   * - ``capture_full``
     - after that test
     - model, ``0x04``
   * - ``capture_full``
     - right after ``START`` of the wrap-mode test, before any bank wraps
     - [3:2] = 0
   * - ``capture_full``
     - after that test
     - model, ``0x08``
   * - ``capture_full``
     - each capture bank filled alone (stuck cells keyed to it), in wrap
       and then stop mode: after ``START``, then after the test with all
       four pointers
     - [3:2] = 0, then the model, ``0x08`` or ``0x04``
   * - ``virus_workload``
     - after the first pass
     - [3:2] = 2 (wrapped)
   * - ``virus_workload``
     - right after ``START`` of the second pass
     - [3:2] = 0, so ``START`` cleared [3]
   * - ``virus_workload``
     - after the second pass
     - model, ``0x08``

The status read after a ``START`` lands some 60 cycles into the test, while
the first bank fills after about 256 writes. The banks filled alone are
there because every other test fills all four banks together, so a summary
that missed one bank's flag would otherwise pass.

The patched bench on the 1.0 RTL
--------------------------------

``make eco-bench-case`` builds the patched bench with the 1.0 RTL and runs
``capture_full`` and ``virus_workload``. Both must fail, and only on the
summary checks. It passed (that is, the bench failed as it should)::

  BENCH FAIL [20023.370 ns] capture_full: 256 records per capture bank: TOP_STATUS reads 00000000, expected 00000004 with the capture summary
  BENCH FAIL [29499.370 ns] capture_full: stop mode: TOP_STATUS reads 00000000, expected 00000004 with the capture summary
  BENCH FAIL [38827.370 ns] capture_full: wrap mode: TOP_STATUS reads 00000000, expected 00000008 with the capture summary
  BENCH FAIL [39863.370 ns] capture_full: bank 0 alone: TOP_STATUS reads 00000000, expected 00000008 with the capture summary
  ...
  BENCH FAIL [45423.370 ns] capture_full: bank 3 alone: TOP_STATUS reads 00000000, expected 00000004 with the capture summary
  BENCH FAIL capture_full: 11 errors
  BENCH FAIL [2811.370 ns] virus_workload: virus first pass: TOP_STATUS reads 00000000, expected capture summary wrapped 1 full 0
  BENCH FAIL [10539.370 ns] virus_workload: virus: TOP_STATUS reads 00000000, expected 00000008 with the capture summary
  BENCH FAIL virus_workload: 2 errors
  the ECO bench failed on the 1.0 RTL at its summary checks only, as it should

The target also failed, as it should, when given the patched RTL (the runs
passed) and when given a capture bank that never sets its wrapped flag (the
``CAPTURE_POINTER`` checks failed as well). Outside make, the bench was run
on two more wrong read muxes: with [2] tied to 1 it failed at the reads
after ``START``, and with bank 0's full flag and bank 2's wrapped flag left
out of the ORs it failed at ``bank 0 alone`` and ``bank 2 alone``.

Function checks of the patched design
-------------------------------------

``signoff run signoff/mbist_top_eco1.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/h2_eco_fn``,
after ``make eco-sources``, in 529 s::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 31 s
  PASS  bench        16 of 16 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 107 s
  PASS  mutants      2 of 2 items passed, 526 s
  SIGNOFF PARTIAL mbist_top_eco1 (not signed off): 5 passed; ...

================  ==========  ====================  ===================
Check             Bar         1.0, make_signoff_4   ECO 1
================  ==========  ====================  ===================
bench             every run   16 of 16              16 of 16
lines             90%         not recorded          99.17% (959 of 967)
branches          90%         not recorded          98.15% (371 of 378)
mutants, all      26 of 30    28 of 30              28 of 30
mutants, control  14 of 20    19 of 20              19 of 20
================  ==========  ====================  ===================

The survivors are the three of 1.0: the crossing's ``alive`` flag, the
tile's ``|not_empty`` term of ``tile_busy`` and a bank counter's carry. No
mutant of this draw falls in the changed term. The virus run's power window
moves from 3,080 to 3,759 ns in 1.0 to 3,125 to 3,799 ns, because the
second pass starts one status read later; records per kcycle stay at 4,000.

That run used the bench of release 1.0 with the patch. The bench of
release 1.1 also takes three bank counters past 65,536 and checks
``tile_busy`` while the FIFOs drain. With it, the ECO's whole sign-off run
(``eco_1``) caught 29 of 30 mutants and 19 of 20 control mutants, with
bench, coverage (99.17% lines, 98.15% branches) and the gate-level runs
passing. The survivors are the crossing's ``alive`` flag (all) and bit 26
of tile 2's bank 3 active count (control), which needs 2^24 cycles.

Synthesis and four-state check
------------------------------

``make eco-synth`` synthesizes the patched RTL with the top's own settings
into build/mbist_top_eco1/synth.v, the netlist that the equivalence check
compares the ECO layout with:

========================  ==========================  ===================
                          1.0 (build/mbist_top)       ECO 1
========================  ==========================  ===================
cells                     21,360                      21,368
registers                 7,922                       7,922
area (um2)                33,489.2                    33,491.6
estimated clock miss      56 ps                       57 ps
========================  ==========================  ===================

The register list is the same as in 1.0. ``make eco-xcheck`` ran the
four-state simulation on the patched RTL in build/verif/xcheck_eco1::

  1582 clk_bist and 359 clk_host cycles judged, 0 unknown outputs or protocol errors
  XCHECK PASS

Not checked here: the gate-level runs, equivalence, RTL check and every
layout check, which need the ECO layout (build/mbist_top_eco1/final.def and
final.gds).
