rtl_speed_1: RTL changes for 833 ps
===================================

The gap reading of release 2.1 at 833 ps (``gap_1``) put the top's misses
on the tile outputs into the input buffers, the arbitration loop behind
them, the crossbar's output registers and the capture SRAMs' read data.
Three changes restructure only combinational logic of the top. No
register was added, removed, renamed or resized, the hierarchy is the
same, and every register keeps its next state and every port its value in
every cycle.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Paths of ``gap_1`` that it takes up
   * - ``fc44cb1``
     - Input buffer: the next head request is prepared from the buffer's
       own registers for both values of ``pop``, and only the arriving
       record's one-hot target (gated by ``beat``) and ``pop`` enter at the
       last gates.
     - ``u_tile_2/u_link.record[116]`` to
       ``g_input[2].u_input_buffer.head_request[3]``, -40.0 ps flat, split
   * - ``4a073b7``
     - Crossbar: each grant is written in two levels from the requests and
       the one-hot decode of ``first_choice``, and the 128-bit record mux
       has a select net of its own, so ``pop`` no longer runs through the
       mux's select (fanout 123).
     - the arbitration loop (+0.1 ps at 1x, -5.2 ps split);
       ``g_input[0].u_input_buffer.read_slot[3]`` to
       ``g_bank[0].u_crossbar.out_record[57]``, -14.9 ps split
   * - ``3a13e97``
     - Unload reader: each capture bank's 128 bits are cut to the selected
       32-bit word first, and the bank select comes after, with one-hot
       selects from registers.
     - ``u_capture_3.u_sram.u_macro/rd_out[43]`` to
       ``u_unload_fifo.g_slot[1].word[11]``, -72.5 ps split

Synthesis restructured the new logic back into the old form unless the
prepared requests, the crossbar's own record-mux select and the per-bank
words were kept nets, so they are. The stall loop (FIFO high water to the
held sequencer), the tile's RTL and the FIFO assertions were not touched.

Checks after each change
------------------------

- ``make top-rtl-equiv``: the top synthesized from ``2eff804`` (release
  2.1's function folded in) and from the changed tree with the same
  settings, each side's word-level RTL compared with the other side's
  netlist, register by register with no input held: equivalent in both
  directions, certificates checked, after each of the three changes.
- ``make top-rtl-equiv-case``: a copy whose round-robin arbiters start one
  head later is found not equivalent (exit 1), first at
  ``g_input[0].u_input_buffer.head_request[0]``.
- ``make ci-function``: lock, design, bench, coverage and mutants passed at
  both levels on the final tree, with the same surviving mutants as the
  base. After the first two changes the run was made in a copy of the tree,
  where ``lock`` had nothing to compare against and read N/A; ``signoff
  lock`` passed on its own there.

Synthesized timing
------------------

Worst slack at 833 ps by path class from ``make top-synth-paths``, before
the clock tree, at the slow corner (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - ``2eff804``
     - after ``fc44cb1``
     - after ``4a073b7``
     - after ``3a13e97``
   * - head requests
     - -20.8
     - +34.0
     - +145.4
     - +112.2
   * - arbiters into the input buffers
     - -20.8
     - -12.1
     - +84.6
     - +119.4
   * - tile outputs into the input buffers
     - +151.8
     - +150.3
     - +175.3
     - +151.4
   * - crossbar registers
     - +205.5
     - +84.3
     - +208.5
     - +223.8
   * - capture SRAMs into the unload FIFO
     - +333.7
     - not read
     - +333.6
     - +338.8
   * - config master
     - -26.6
     - +11.8
     - -40.3
     - +40.3

Classes whose logic did not change move by up to 60 to 80 ps from one
synthesis to the next, so only the arbitration figures say much. There,
``pop`` used to pass through the record mux's select net and eight gates,
and now keeps more than 80 ps. The top grew from 21,376 to 21,674
synthesized cells (+1.4%) for 0.08% more area, with 7,923 registers as
before.

The placed and routed effect is in ``speed_1`` (trials 3 and 4), and the
arbitration's routed worst path is in the closure record.

Not done
--------

The config master's and the register file's reads (-56.3 and -36.2 ps
split in ``gap_1``) fan out from ``command_header``. Register copies would
cut that, but synthesis merges equal registers, and the register-for-
register proof could not pair them with the base, so they were left to
layout. The capture SRAMs' per-bank word gates stay in the crossbar's
placement region with the unload FIFO's fan-in, where the region script
puts them; placing them by their SRAMs would be a change to that script,
and was not made.
