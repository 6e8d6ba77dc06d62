closure_2: release 3.1 against release 3.0 at 833 ps
====================================================

The released top is that of ``t7`` in runs/speed_2.rst with the threshold
trim after detailed routing (commit ``faffee2``, DEF ``75bf86e3...``), and
the tile is 3.0's. Both levels were built in the project's build folder from the
commit before ``56443e9`` with 10 threads (``make tile-route tile-abstract
top-route``): the tile's DEF came out to the byte of 3.0's (sha256
``4ae87f7d...``) and the top's to the byte of ``t7``'s (``85de970a...``).
The tile was signed off whole with ``--record`` (SIGNOFF PASS, 28 checks),
then the top (SIGNOFF PASS, 29 checks), and every project check was run on
them: ``clock-check``, ``flat-timing``, ``tile-exposure``, ``scan-sim``,
``xcheck``, ``targets``, ``crosstalk-bound``, ``spare-check``,
``full-flag-proof``, ``setup-hold-buffers``, ``port-sides``,
``pin-compare`` against flow/reference/v3.0, ``hold-causes`` on both
levels and ``vt-leakage``. ``make targets`` then derived the capture SRAMs'
power top-up at 3.2 mW (3.1 before, since their own Liberty power on the
virus run fell to 3.38 mW), and the top was signed off again with
``--record`` with it. That layout's virus power (167.518 mW) and leakage
(0.5458 mW) were over 3.0's (``release_7``), so the threshold trim was added
(``faffee2``), and the trimmed top was signed off whole with ``--record``
(SIGNOFF PASS, 29 checks; runs/signoff.csv at ``9b1fe15``) and every project
check run on it again. The figures below are the trimmed top's; the
release run ``release_8`` rebuilt it to the byte and read the same.

Before and after
----------------

Release 3.0's figures are those of ``closure_1``, its layouts rebuilt to
the byte in ``release_rebuild_3``, where its leakage was read again with
the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - tile setup at SS, ``func`` / ``shift`` / ``capture``
     - +37.9 / +4,774.8 / +37.9 ps
     - +37.9 / +4,774.8 / +37.9 ps
   * - tile hold at FF, every mode
     - +7.1 ps
     - +7.1 ps
   * - top setup at SS, ``func`` / ``shift`` / ``capture``
     - +84.5 / +273.1 / +84.5 ps
     - +88.6 / +224.7 / +88.6 ps
   * - top hold at FF, every mode
     - +15.0 ps
     - +10.4 ps
   * - flat setup at SS, ``func`` / ``shift`` / ``capture``
     - +74.1 / +257.0 / +74.1 ps
     - +74.1 / +212.2 / +74.1 ps
   * - flat hold at FF, every mode
     - +7.6 ps
     - +7.6 ps
   * - coupling bound, setup at 2x, top / flat
     - +19.0 / +19.0 ps
     - +3.5 / +3.5 ps
   * - coupling bound, hold at 0x, top / flat
     - +14.2 / +7.3 ps
     - +10.5 / +7.3 ps
   * - split reading, setup, top / flat
     - -18.3 ps (open, 8 endpoints)
     - -31.4 ps (open, 3 endpoints), 3.0's eight met
   * - split reading, hold, top / flat
     - +0.8 / +0.8 ps
     - +5.8 / +3.8 ps
   * - split reading, tile alone, setup / hold
     - +28.3 / +3.8 ps
     - +28.3 / +3.8 ps
   * - insertion to the farthest tile flip-flop, SS
     - 589.2 ps
     - 608.7 ps
   * - skew over both levels, SS / FF
     - 53.3 / 31.9 ps
     - 47.6 / 40.3 ps
   * - SLVT share, tile / top / overall
     - 0.0% / 0.4% / 0.1%
     - 0.0% / 0.4% / 0.1% (6, 103 and 127 cells)
   * - leakage at TT of the top, sign-off's power report
     - 0.5456 mW
     - 0.5337 mW (0.5458 before the trim)
   * - leakage at TT, tile / top, ``make vt-leakage`` (SRAMs and the top's tile views included)
     - 0.5400 / 0.5448 mW
     - 0.5400 / 0.5331 mW, of which SLVT adds 0.0000 / 0.0012 mW
   * - virus power at 833 ps, tile / top with its tiles
     - 28.99 / 167.4 mW
     - 28.99 / 167.2 mW (167.205; 167.518 before the trim)
   * - static drop at the virus power, tile VDD / VSS
     - 0.295% / 0.286%
     - 0.295% / 0.286%
   * - static drop at the virus power, top VDD / VSS
     - 1.674% / 1.751%
     - 1.675% / 1.752%
   * - both levels summed at 1.25 times, VDD / VSS
     - 2.461% / 2.547%
     - 2.463% / 2.548%
   * - hold buffers, tile / top
     - 1,176 / 6,167
     - 1,176 / 2,370
   * - cells, tile / top (spares apart)
     - 19,778 / 32,656
     - 19,778 / 29,332
   * - spare cells, tile / top
     - 216 (1.09%, 15.4 um) / 408 (1.25%, 27.0 um)
     - 216 (1.09%, 15.4 um) / 442 (1.51%, 27.0 um)
   * - tile port sides
     - every group within its budget
     - every group within its budget but ``rec_ready``, 365.0 of 360 ps (open)
   * - hold buffers on the 20 worst setup paths, flat
     - none
     - four, on paths of 76.3 ps or more (open)
   * - die area, tile / top
     - 11,640.4 / 99,964 um2
     - 11,640.4 / 99,964 um2

Hold buffers by cause
---------------------

From ``make hold-causes`` (fast corner, ``func``), the top:

.. list-table::
   :header-rows: 1

   * - Cause
     - 3.0
     - 3.1
   * - SRAM input
     - 1,013
     - 849
   * - functional between gates
     - 178
     - 412
   * - functional from a port or a tile output
     - 194
     - 662
   * - functional within one gate, two leaves or one leaf
     - 5
     - 10
   * - scan hop between gates
     - 618
     - 322
   * - scan hop from an input port
     - 14
     - 13
   * - scan hop within one gate, two leaves
     - 806
     - 102
   * - scan hop within one leaf
     - 3,339
     - 0
   * - tile input (buffers at the tiles' scan inputs)
     - 0
     - 0
   * - total
     - 6,167
     - 2,370

The scan hops within one leaf need none at the base margin of 6 ps, and
ordering the chains by leaf left few hops between two leaves. Hold buffers
on functional paths rose: the tile-output class now covers every register
behind a tile output at 26 ps, the tile-read stages stand at the tiles'
pins, and the merge buffers' gated stages took more in this layout. The
tile is unchanged (1,176).

Split hold was read on the first trial, as R31-2 asks, and on every trial
after (runs/speed_2.rst); on the released layout it keeps +5.8 ps at the top and +3.8 ps flat, the tile's own.

Open
----

- The coupling bound's split reading misses by 31.4 ps of setup at the
  top and flat on three endpoints: ``u_config_master.tile_rdata[105]`` to
  ``u_config_master.response_data[9]`` (a tile-read register that the
  placer set halfway from tile 3) and the unload reader's
  ``read_address[6]`` into capture SRAMs 3 and 2 (-7.6 and -2.4 ps). The
  RTL change and two more attempts missed, and four trials after them
  missed on other long runs, best -14.7 ps (runs/speed_2.rst). The bound
  at twice the coupling keeps +3.3 ps. Listed in signoff/pending.
- Tile 0's ``rec_ready`` side is 365.0 ps against its budget of 360 ps.
  The budget derived again as in 3.0 (the most of the 3.1 trials, 382.7
  ps, rounded up to 390, plus 20: 410 ps) was tried on the tile: its
  layout then differs from 3.0's (DEF ``f3aa6c10...`` against
  ``4ae87f7d...``), which the release does not allow, so the tile keeps
  360 ps and the miss is listed in signoff/pending. Flat timing of both
  levels is met.
- Four hold buffers stand on four of the 20 worst setup paths flat (at
  76.3 ps of setup or more, against the worst 74.1 ps inside a tile),
  listed in signoff/pending.
- The top's spares are 1.51% of its cells (442 of 29,332), over about 1%.

Threshold trim
--------------

``make top-route`` of ``faffee2`` put 4,998 LVT cells of the routed top on
their RVT twins (4,863 scan flip-flops, 135 logic cells), each keeping
200 ps of setup slack at the slow corner in ``func``, ``capture`` and
``shift`` (build/mbist_top/vt_trim.txt). Sign-off's power check, before and
after: internal 27.188 to 26.925 mW, switching 10.986 to 10.947 mW,
leakage 0.5458 to 0.5337 mW, virus power 167.518 to 167.205 mW. The
``shift`` reading fell from +255.8 to +212.2 ps flat at 1x (+110.6 ps at
2x), on the unload FIFO's word into the packet engine's output register;
every other reading moved by 0.2 ps or less.
