gap_1: release 2.1 timed at 833 ps
===================================

Before any change for the 1.2 GHz grade, we timed release 2.1's routed
layouts with ``clk_bist`` at 833 ps: the tile of 2.0, the top after ECO 2,
and both flat, in every mode, with the couplings counted once (1x) and in
the coupling bound's split reading (twice on late paths, not at all on
early ones). The constraints are those of commit ``7ecb70f``, which only
changed the period and the crossing bounds, with the tile's link budgets
still at 500 ps. The tooling is that of commit ``877d26f`` with the
arbitration focus added in the commit of this record::

    make gap-reading GAP_OUT=build/gap_v21 TILE_SDC=<constraints/mbist_tile.sdc of 7ecb70f> \
      XTALK_TILE_DIR=<v2.1 tile> XTALK_TOP_DIR=<v2.1 top after ECO 2>

Every one of the 18 timing runs ended (``done``), and
flow/gap_classes.py read all 18 endpoint lists. It fails on a folder
without them (``18 endpoint lists could not be read``).

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Scope
     - Setup at 1x
     - Setup, split
     - Hold at 1x
     - Hold, split
   * - tile
     - +75.9 ps
     - +62.6 ps
     - +7.1 ps
     - +1.7 ps
   * - top
     - +0.1 ps
     - -72.5 ps
     - +7.3 ps
     - +1.9 ps
   * - flat
     - +0.1 ps
     - -72.5 ps
     - +7.1 ps
     - +1.9 ps

Setup is for ``func``; ``capture`` reads the same within 0.2 ps, and
``shift`` keeps more than 78 ps at the slow corner. Hold is the worst
over the three modes. Nothing fails at 1x anywhere, so the whole gap is
the couplings: the top's worst paths lose up to 75 ps between the 1x and
the split reading.

Failing endpoints by class
--------------------------

Each failing endpoint is counted once, in the class of its worst path.
The table gives ``func`` setup in the split reading (count, worst, total
in ps). ``capture`` has the same endpoints within 1.5 ps of total slack,
and no other mode, corner or reading has a failing endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Top
     - Flat
   * - crossbar arbitration (``head_request`` loop)
     - 0
     - 0
   * - tile outputs into the input buffers
     - 11, -35.5, -137.4
     - 15, -40.0, -191.5
   * - capture SRAMs
     - 15, -72.5, -664.1
     - 15, -72.5, -664.1
   * - crossbar output registers
     - 3, -14.9, -33.7
     - 3, -14.9, -33.7
   * - merge buffers
     - 3, -6.5, -9.0
     - 3, -6.5, -9.0
   * - tile FIFOs
     - 0
     - 0
   * - crossings at one ``clk_bist`` period
     - 0
     - 0
   * - other: ``u_registers``
     - 28, -36.2, -433.6
     - 28, -36.2, -433.6
   * - other: ``u_config_master``, ``u_command_crossing``
     - 4, -56.3, -133.8
     - 4, -56.3, -133.8
   * - other: tile configuration inputs
     - 3, -18.6, -39.7
     - 5, -30.4, -122.6

The worst paths of the classes:

- Capture SRAMs: ``u_capture_3.u_sram.u_macro/rd_out[43]`` to
  ``u_unload_fifo.g_slot[1].word[11]``. The SRAM's read-data pin drives a
  69 fF net without a repeater from SRAM 3 at the east end to the read
  mux, and the first gate takes 453.5 ps of it.
- Tile outputs: ``u_tile_2/u_link.record[116]`` to
  ``g_input[2].u_input_buffer.head_request[3]`` (``rec_data`` through
  the capture bank hash and the head request mux).
- Other: ``u_command_crossing.command_header[6]`` to
  ``u_config_master.response_status[0]``.

The arbitration loop fails no endpoint of its own, because the tile's
``rec_data`` and ``rec_valid`` paths end at the same ``head_request``
registers and are worse. Timed alone (from any input buffer's
``head_request`` to any input buffer register), its worst path is input
buffer 2's ``head_request[0]`` into input buffer 1's ``head_request[2]``,
780 ps of data through 18 gates: +0.1 ps at 1x and -5.2 ps split, flat and
at the top alike.

The tile's link budgets
-----------------------

The tile alone passes at 833 ps with its 500 ps budgets, while the flat
reading of the same ports fails. ``make port-sides`` on these layouts
measured the top's side of each port group (the output delay that gives
the tile's own reading the flat slack, and each input's arrival, from the
tile's mean register clock arrival): ``rec_data`` 613.2 ps, ``rec_valid``
591.4 ps, ``cfg_addr`` 570.4 ps and ``cfg_write`` 562.7 ps, all above 500.
Timed again with the budgets derived from these sides (commit
``c703922``), the same 2.1 tile fails 122 ``rec_data`` endpoints by up to
39.9 ps at 1x, which is the boundary's shortfall that its own reading had
hidden.

What it decided
---------------

- The top's split reading is the gap, and most of it lies on long wires
  that were met at 909 ps without repair: the capture SRAMs' read data,
  the tile outputs into the crossbar region, and the register file and
  config master reads. Repair at 833 ps with a setup margin for the
  couplings is the first lever, with SLVT on what still misses.
- The RTL levers go to the tile outputs into the input buffers (early
  request decode), the arbitration loop and the capture SRAM read mux, in
  that order, each without an added cycle.
- The tile needs no RTL change. Its budgets follow the measured sides, and
  it is laid out again against them.
