crossing_reset_1: READs met by rst_bist_n, before and after the crossing's mend
===============================================================================

The interface specification (Resets) has the engine answer every command
with status ``RESET`` and length 0 while ``rst_bist_n`` is asserted alone,
and an answer of ``OK`` to a ``READ`` carries the register's value. The
bench's three ``reset_bist`` runs now send 80 ``READ``\ s of ``STATUS`` of
tiles 1 to 3, which holds the tile number in [9:8] before a reset and
after it, and meet each with an ``rst_bist_n`` pulse 8 to 27.5 ns after
its header, in steps of 0.5 ns, 0.4 ns long for the first 40 and 12 ns
for the rest. An answer must be ``RESET``, or ``OK`` with that value.

Before the mend
---------------

The RTL of ``77bf3d3`` with the new bench:

.. list-table::
   :header-rows: 1

   * - Run
     - ``make bench`` (909 ps), READs answered ``OK`` with zero
     - ``signoff run --only bench``, the same
   * - ``reset_bist``
     - 12 of 80
     - 14 of 80
   * - ``reset_bist:gaps:host_phase_ns=3.05``
     - 11 of 80
     - 11 of 80
   * - ``reset_bist:period_ns=0.6:host_phase_ns=1.3``
     - 12 of 80
     - 12 of 80

Every other run passed. Sign-off's bench failed at both levels (top 13 of
16 items, tile 12 of 15; the tile is tested through the top's bench) on
these three runs only. A failing line::

   BENCH FAIL [37335.370 ns] reset_bist: READ of tile 2 STATUS met by
   rst_bist_n 14.5 ns after its header answered OK with 00000000,
   expected 00000200

The misses lie where the reset falls 14 to 21 ns after the header, while
the answer is on its way back to ``clk_host``. The ``clk_bist`` side of
the command crossing enters reset on its second ``clk_bist`` edge after
the pin falls and cleared its held status to 0, the code of ``OK``, and
its held read data to 0. The ``clk_host`` side enters reset on its second
``clk_host`` edge, up to 8 ns later. In between it saw the answer toggle
change, with the answer in flight or because the reset cleared the toggle,
and took the cleared words; the engine's ``WAIT`` state takes
``answer_valid`` ahead of a lost ``bist_ready`` and sent ``OK`` with zero.
A ``BUSY`` answer could turn into ``OK`` the same way.

The mend and the other crossing words
-------------------------------------

The held answer status now resets to ``RESET`` (commit ``1d3319f``), so an
answer taken in that window says ``RESET`` with length 0. The other words
that cross were read for the same fault:

- The held request header and data are cleared on the ``clk_host`` side's
  second ``clk_host`` edge after the pin falls. The ``clk_bist`` side is
  in reset from its second ``clk_bist`` edge, which comes first while two
  ``clk_bist`` periods are shorter than one ``clk_host`` period (1.67 ns
  against 4 ns at the rated clocks), and it stays in reset until the
  ``clk_host`` side has left reset, so it can't take them.
- The unload FIFO's words are never cleared.

The crossing waiver in the top's sign-off configuration now gives these
reasons.

After the mend
--------------

``make bench`` at ``1d3319f``: all twelve runs pass, the three
``reset_bist`` runs included. In the whole sign-off of ``closure_4`` the
bench (tile 15 of 15 items, top 16 of 16), coverage, mutants and gatesim
checks passed at both levels, with the equivalence and RTL checks of the
new netlists.

Left open
---------

Read for this fault but not mended: under a reset of the ``clk_bist``
side the unload FIFO's write pointer returns to zero in one step, not in
Gray steps. Where the ``clk_host`` side's synchronizer samples that step
with some bits old and some new, and its copy of ``bist_ready`` still
reads the old value, the engine can take one stale FIFO word into an
``UNLOAD`` cut by the reset in that cycle, and if the word ends a record,
count that record in the closing word. The bench can't show it, since its synchronizers have no
metastability, and no run has shown it.
