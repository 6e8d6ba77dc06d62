place_3: both levels placed with FIFO_DEPTH 10 and the reset fixes
===================================================================

Commit 54c35ca through ``make tile-place top-place`` and the checks, with
``FIFO_DEPTH`` at 10 and the crossing reset that waits for the clk_host side.
The whole rebuild of both levels took 86 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - mbist_tile
     - mbist_top
   * - cells after synthesis (registers)
     - 17,106 (7,602)
     - 21,633 (7,790)
   * - cells at detailed placement
     - 18,371
     - 27,231
   * - core (um)
     - 125.33 x 78.30
     - 597.83 x 197.64
   * - utilization
     - 60.9%
     - 43.5%
   * - overflow at global placement
     - 0.098
     - 0.095
   * - setup WNS, slow (ps)
     - +111.4
     - +9.6
   * - hold WNS, fast (ps)
     - -14.2
     - -8.5
   * - SLVT share
     - 0.0%
     - 2.8%

Clocks are ideal and wires estimated, so hold is left to the repair after
the clock tree. Both floorplan checks passed every target, and both placed
netlists were proved equal to the RTL.

The top's worst setup path is not in the record path. It runs from the
``rst_bist_n`` port under its 909 ps ``set_max_delay`` through the
reset-bypass gate to ``g_bank[3].u_merge.age[17]`` (+9.6 ps), because the
port sits at the south-west corner and the reset fans out over the whole
south band. It needs watching after the clock tree.

Paths of the review's findings DR-4 and DR-10
---------------------------------------------

``make top-units`` reports the worst slow-corner path into the crossbar
ports and into the merge buffers of the placed top (ideal clock,
placement parasitics):

::

  Startpoint: g_input[3].u_input_buffer.read_slot[3]$_DFFE_PP_
  Endpoint: g_bank[1].u_crossbar.out_record[50]$_DFF_P_
          692.1   data arrival time
          163.6   slack (MET)

  Startpoint: g_bank[3].u_merge.incoming_record[127]$_DFF_P_
  Endpoint: g_bank[3].u_merge.g_entry[0].merge_value[12]$_DFF_P_
          777.2   data arrival time
           59.7   slack (MET)

The request, grant and pop loop of DR-4 stays local to the crossbar and
has 164 ps to spare. The merge lookup of DR-10 has 60 ps, of which about
400 ps go into buffers that spread the hit to the 4 x 128 entry bits,
so it is the first path to watch after the clock tree.
