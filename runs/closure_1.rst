closure_1: release 3.0 at 833 ps against release 2.1 at 909 ps
==============================================================

The released layouts are those of ``trial_9`` in runs/speed_1.rst with two
fixes for sign-off's electrical check: the input ports' buffers kept after
the placement's repair, and the scan enable tree repaired for slew with
``scan_en`` free. Both levels were built from commit ``a2abff3``
with 10 threads (``make tile-route tile-abstract top-route``), the tile's
DEF to the byte of the tile signed off before (sha256 ``4ae87f7d...``).
Both levels were then signed off whole with ``--record`` (tile SIGNOFF PASS,
28 checks; top SIGNOFF PASS, 29 checks, once the tile's run was made again on its rewritten GDS), and every project check was run on them:
``clock-check``, ``flat-timing``, ``tile-exposure``, ``scan-sim``,
``xcheck``, ``targets``, ``crosstalk-bound``, ``spare-check``,
``hold-causes`` on both levels, ``setup-hold-buffers``, ``port-sides``,
``pin-compare`` against release 2.1's build and ``vt-leakage``.

Before and after
----------------

Release 2.1's figures are those of its release (``make_signoff_5`` for
the tile, ``eco_2`` for the top, ``release_5``); its leakage was read here
with ``flow/vt_leakage.tcl`` on its routed databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 at 909 ps
     - 3.0 at 833 ps
   * - tile setup at SS, ``func`` / ``shift`` / ``capture``
     - +157.2 / +4,787.0 / +157.2 ps
     - +37.9 / +4,774.8 / +37.9 ps
   * - tile hold at FF, every mode
     - +7.2 ps
     - +7.1 ps
   * - top setup at SS, ``func`` / ``shift`` / ``capture``
     - +88.4 / +278.4 / +88.4 ps
     - +84.5 / +273.1 / +84.5 ps
   * - top hold at FF, every mode
     - +7.1 ps
     - +15.0 ps
   * - flat setup at SS, ``func`` / ``shift`` / ``capture``
     - +76.1 / +271.5 / +76.3 ps
     - +74.1 / +257.0 / +74.1 ps
   * - flat hold at FF, every mode
     - +7.1 ps
     - +7.6 ps
   * - coupling bound, setup at 2x, flat
     - +22.5 ps
     - +19.0 ps
   * - split reading, setup / hold, flat
     - +3.5 / +1.9 ps
     - -18.3 ps (open, 8 endpoints) / +0.8 ps
   * - split reading, tile alone, setup / hold
     - +138.6 / +1.7 ps
     - +28.3 / +3.8 ps
   * - insertion to the farthest tile flip-flop, SS
     - 589.6 ps
     - 589.2 ps
   * - skew over both levels, SS / FF
     - 67.4 / 41.4 ps
     - 53.3 / 31.9 ps
   * - SLVT share, tile / top / overall
     - 0.0% / 0.4% / 0.1%
     - 0.0% / 0.4% / 0.1% (6, 122 and 146 cells)
   * - leakage at TT, tile / top (SRAMs and the top's tile views included)
     - 0.5399 / 0.5435 mW
     - 0.5400 / 0.5448 mW, of which SLVT adds 0.0000 / 0.0012 mW
   * - virus power, tile / top with its tiles
     - 26.26 / 151.9 mW
     - 28.99 / 167.4 mW
   * - static drop at the virus power, tile VDD / VSS
     - 0.270% / 0.262%
     - 0.295% / 0.286%
   * - static drop at the virus power, top VDD / VSS
     - 1.516% / 1.586%
     - 1.674% / 1.751%
   * - both levels summed at 1.25 times, VDD / VSS
     - 2.233% / 2.310%
     - 2.461% / 2.547%
   * - hold buffers, tile / top
     - 881 / 2,008
     - 1,176 / 6,167
   * - cells, tile / top (spares apart)
     - 19,489 / 28,430
     - 19,778 / 32,656
   * - spare cells, tile / top
     - 216 (1.11%) / 390 (1.37%)
     - 216 (1.09%, farthest logic 15.4 um) / 408 (1.25%, 27.0 um)
   * - die area, tile / top
     - 11,640.4 / 99,964 um2
     - 11,640.4 / 99,964 um2

Hold buffers by cause
---------------------

From ``make hold-causes`` (fast corner, ``func``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Tile
     - Top
   * - SRAM input
     - 241
     - 1,013
   * - functional between gates
     - 13
     - 178
   * - functional from a port or a tile output
     - 99
     - 194
   * - functional within one gate, two leaves or one leaf
     - 141
     - 5
   * - scan hop between gates
     - 402
     - 618
   * - scan hop from an input port
     - 12
     - 14
   * - scan hop within one gate, two leaves
     - 248
     - 806
   * - scan hop within one leaf
     - 20
     - 3,339
   * - total
     - 1,176
     - 6,167

The top's hold buffers tripled against 2.1. Most of the rise is scan hops
within one leaf, where the hold margin that the split reading needs (16 ps
at the top, 26 ps at the input buffers' entries) buffers hops that 6 ps
left alone. They sit on scan paths, which are timed for setup only at
10 ns. ``make setup-hold-buffers`` finds no hold buffer on the 20 worst
setup paths flat, so no hold buffer needed cutting at a clock cause (S3-4).
On the 1,000 worst paths of the first trial it found 17, the worst with
139 ps of setup slack.

Arbitration, ports and pins
---------------------------

The crossbar arbitration's loop alone, flat (S3-1): +96.4 ps at 1x (input
buffer 2's ``head_request[2]`` into input buffer 0's ``count[2]``) and
+43.4 ps in the split reading (from input buffer 3's ``head_request[0]``
into the same register), against +0.1 and -5.2 ps on 2.1 at 833 ps
(``gap_1``, ``make gap-reading`` on these layouts). The four input buffers and the arbiters stand together in the
crossbar's region as before.

The top's side of each tile port group on the released layout lies within
its budget (S3-2): ``rec_data`` 531.1 of 590 ps, ``rec_valid`` 487.6 of
540, ``cfg_addr`` 442.2 of 540, ``cfg_wdata`` 411.9 of 480, ``cfg_rdata``
390.3 of 470, ``cfg_write`` 379.5 of 490, ``cfg_valid`` 386.2 of 490,
``rst_bist_n`` 455.1 of 570, ``tile_busy`` 350.6 of 380, ``cfg_rvalid``
307.9 of 460 and ``rec_ready`` 288.6 of 360; every hold side is 2.1 ps or
more. ``make pin-compare PIN_BASE=<2.1 build>``::

    top DEF:  equal: outline ( 0 0 ) ( 575500 173700 ), 116 pins with their layers, shapes and places, and their order
    top LEF:  equal: outline 575.5 BY 173.7, 116 pins with their layers, shapes and places, and their order
    tile DEF: equal: outline ( 0 0 ) ( 135826 85701 ), 222 pins with their layers, shapes and places, and their order
    tile LEF: equal: outline 135.826 BY 85.701, 222 pins with their layers, shapes and places, and their order

The same script fails on the top's DEF against the tile's (326
differences).

Open
----

The split reading's setup misses by 18.3 ps flat on eight endpoints of
``func`` and ``capture``: capture bank 0's pointer into the register
file's read-back (``u_capture_0.pointer[5]`` to
``u_registers.read_data[5]``), its full flag into its own write event, and
the unload reader into the unload FIFO. The trials missed by 7.6 to
34.0 ps on read-back runs of the same kind, each on different endpoints.
These runs cross the die beside long buses, lose up to 106 ps from 1x to
split, and are met at 1x with 75 ps. The miss stands in signoff/pending,
and ``make crosstalk-bound`` reports it OPEN. Hold in the split reading
keeps +0.8 ps at the top, and the VSS drop of the first trial kept only
3% of its budget.

Sign-off lines
--------------

The top's first record run counted the tiles by their Liberty power alone
(51.4 mW), because the tile's GDS had been written again after the tile's
run; its ``levels`` check failed on that. Both were run again, and only
the second top run is recorded::

    SIGNOFF PASS mbist_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  power   167.4 mW on the run test=virus_workload, mode func, corner TT
                  (each mbist_tile counts with the 28.99 mW of its own run)
    PASS  ir      drop/VDD 1.6741 % (at most 1.8), 11.7 mV at u_tile_1 (214.821, 129.261)
                  drop/VSS 1.7514 % (at most 1.8), 12.3 mV at u_tile_0 (69.021, 128.877)
    SIGNOFF PASS mbist_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

VSS keeps 0.049% of the 1.8% (3% of the budget), as the first routed trial
foretold (1.745%), and the sum at 1.25 times keeps 0.45% on VSS.
