make_signoff_2: make signoff on the strengthened bench
======================================================

``make signoff THREADS=8`` ran again in a fresh clone, of commit ``26f9c8d``,
whose ``reset_host`` run also checks that the capture mode survives a
``clk_host`` reset. It took 43 min 22 s and ended with exit status 0, with
SIGNOFF PASS at both levels, ``record`` compared and passed at both, and
every project check passed. The top's DEF came out byte for byte equal to
that of ``signoff_top_3`` and ``make_signoff_1``, and the clock figures
repeated (610.4 ps insertion, 81.8 ps and 51.6 ps of skew).

Only the mutants moved:

==========================  ==================  ==================
Mutants caught              ``signoff_*_3``     ``make_signoff_2``
==========================  ==================  ==================
top, all                    26 of 30            26 of 30
top, control                16 of 20            17 of 20
tile, all                   26 of 30            26 of 30
tile, control               19 of 20            19 of 20
==========================  ==================  ==================

The control mutant that inverts the configuration master's ``mode_write``
(number 110) is now caught by ``reset_host``. These still survive at the
top: a counter byte compare (6) and a counter bit (96) that only carries
beyond 65,536 counts reach, ``u_command_crossing.alive`` stuck at 1 (14),
``tile_busy`` of one tile blind to its FIFOs (18), an SRAM enable stuck at
1 (26), a merge buffer age bit stuck at 1 (99) and bit 2 of tile 0's
``STALL_CYCLES`` stuck at 0 (102). In the tile run: a counter bit (4), a
byte carry (28), an SRAM enable (14) and two generator faults (30, 92). A
generator fault planted by hand in the RTL the way number 30 reads was
caught by most of the twelve runs, so sign-off's version of it differs and
is still to be traced in its netlist.
