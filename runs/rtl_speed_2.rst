rtl_speed_2: RTL changes of release 3.1
=======================================

Release 3.0's split reading missed by 18.3 ps of setup on eight endpoints
of ``closure_1`` (listed again, as the rebuild of 3.0 read them, in
``release_rebuild_3``): capture bank 0's pointer into the register file's
``read_data``, its ``full`` into its own ``write_event``, and the unload
reader's ``selected_bank`` into the unload FIFO. Four changes of the top's
RTL take these runs at their cause, and a fifth, after the third layout
trial, takes the address decode off the read-back runs. The tile's RTL is
not touched.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Endpoints of ``closure_1`` it takes up
   * - ``b21d076``
     - A capture bank's ``full`` is set by the carry out of the pointer's
       increment on an accepted write in stop mode, in a register of its
       own, cleared by ``START`` and reset as before (review row R31-4);
       ``wrapped`` takes the same carry in wrap mode.
     - ``u_capture_0.full`` to ``u_capture_0.write_event`` starts at this
       flag; the next change takes its read-back load away.
   * - ``a639b47``
     - Register read-back: each capture bank registers read-back copies of
       its pointer, ``full`` and ``wrapped`` beside it, and only the copies
       leave the bank. The status bits, ``CAPTURE_MODE`` and the tile busy
       bits are registered in the register file, and the counters, their
       snapshots and ``drop_seen`` take their steps, clear and snapshot
       strobe one register later, so every bit of every top register passes
       one register more on its way to ``read_data`` (R31-1). The
       configuration master answers one ``clk_bist`` cycle later, from the
       same sample point as 3.0, which doc/interface.rst states.
     - ``u_capture_0.pointer[5]`` and ``[4]`` to
       ``u_registers.read_data[5]`` and ``[4]``; ``u_capture_0.full`` to
       ``u_capture_0.write_event`` (3.0 placed the flags toward the read
       mux: bank 1's ``wrapped`` stood 154 um from its SRAM)
   * - ``8f35730``
     - Tile reads: each tile's ``cfg_rdata`` and ``cfg_rvalid`` enter the
       top through a register of their own (``g_answer[t]``), placed by the
       tile's ports; the configuration master registers them again, then
       ORs them and answers. A tile register read answers one cycle later.
     - none of the eight; the plan stages the tiles' read data for the same
       cause (``gap_1`` read the configuration master's read-back among
       release 2.1's split misses, -56.3 ps)
   * - ``f9a6d69``
     - Unload: each bank registers a copy of the reader's select and its
       selected 32-bit word beside its SRAM (zero unless selected), and the
       reader ORs the four registered words into the FIFO. The reader
       counts the added cycle (state ``LATCH``), keeps one word in flight,
       and the order of words is unchanged (R31-3). The select is sent only
       while an unload runs.
     - ``u_unload_reader.selected_bank[1]`` to
       ``u_unload_fifo.g_slot[0, 3, 4, 5, 7].word[16]``
   * - ``cfee56d``
     - Register file: the read address is decoded into one-hot selects,
       registered on the edge after the command's arrival (the header stays
       from the arrival until the next request), and each source meets its
       select in one gate and an OR tree. A read returns the same value on
       the same cycle.
     - the read-back runs of ``closure_1`` (``u_capture_0.pointer[5]``
       and ``[4]`` to ``u_registers.read_data``), of which the third
       layout trial's worst split path is one more: after the 250 um run
       from ``u_capture_0.readback_wrapped`` the bit passed six gates of
       decode and mux into ``read_data[3]`` (-30.7 ps, ``speed_2``)

Sample point
------------

A top register read returns every bit as it stood in the ``clk_bist``
cycle in which the command reaches the configuration master: each source
is one register behind its state, the read mux's output register one more,
and the answer leaves one cycle later than in 3.0. The plan put the sample
point one cycle later as well; it is not, because the stage and the extra
answer cycle cancel. The locked bench's cycle runs read the same patterns
as on 3.0's RTL, which shows it: ``busy_by_cycle`` (in ``collision``) reads
``TOP_STATUS`` [6] as ``1111111110000000`` over cycles 260 to 275, and
``drop_by_cycle`` (in ``capture_full``) reads ``TOP_STATUS`` [8] and
``CAPTURE_DROPS`` 2 both as ``000001111`` over cycles 529 to 537 at
0.833 ns (the plan's ``000011111`` is at 0.909 ns), with ``START`` behind
the drops taken on cycle 790 as before. Both runs were made first, on
``a639b47``.

The review's failing case for R31-1 was made on this RTL: in a copy whose
``drop_seen`` takes the drop events and ``START`` undelayed, so that the
counters are one register behind and the flag is not, ``capture_full``
fails::

    drop by cycle: over cycles 529 to 537 after START, TOP_STATUS [8] 000111111, CAPTURE_DROPS 2 000001111
    BENCH FAIL capture_full: drop seen: by cycle: TOP_STATUS [8] reads 000111111 against CAPTURE_DROPS 2 000001111

(the copy's change: ``if (reset | start) drop_seen <= 0; else if
(|drop_event) drop_seen <= 1;`` in place of the delayed clear and held
steps).

Checks after each change
------------------------

- The locked bench, built in Verilator at 0.833 ns (``make bench
  BENCH_PERIOD=0.833``): 12 of 12 runs pass after each of the five
  changes, and the cycle runs read the same patterns after each.
- Sign-off's function checks (``signoff run signoff/mbist_top.toml --only
  lock,design,bench,coverage,mutants``) on ``a639b47``, ``8f35730``,
  ``f9a6d69`` and ``cfee56d``: bench 16 of 16; lines 99.41%, 99.41%,
  99.22%, 99.22%; branches 98.19%, 98.20%, 97.96%, 97.92% (bars 90%);
  mutants 29 of 30 and control 19 of 20 on each (bars 85% and 70%), with
  the same two survivors as 3.0. The one line that ``f9a6d69`` leaves
  uncovered is the unload reader's ``default`` state, which no legal state
  reaches.
- Synthesized netlist against the RTL: ``make top-rtl-equiv
  RTL_BASE=<commit>`` in a checkout of each of the four commits, which
  compares the commit's word-level RTL with its own synthesized netlist
  register by register in both directions: equivalent, certificates
  checked, for ``b21d076``, ``a639b47``, ``8f35730``, ``f9a6d69`` and
  ``cfee56d``.
- ``full`` against 3.0's: ``make top-rtl-equiv RTL_BASE=8837ad3`` on
  ``b21d076`` proved the whole top equal to 3.0 register for register, in
  both directions. ``make full-flag-proof`` (``09e4150``) proves the final
  bank's flag equal to 3.0's at every cycle by induction, and fails on a
  copy whose flag comes from the pointer's next value, as must (review row
  R31-4); ``make top-full-equiv-case`` fails that copy against 3.0 too.
- ``make alive-proof`` passes with the new ports in its stubs, and fails
  with three ``clk_bist`` edges as it should.
