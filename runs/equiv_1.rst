equiv_1: equivalence of the placed tile with its RTL
====================================================

The placed tile's netlist must be proved equal to the RTL. Three attempts were made on the
synthesized or placed tile.

============================================  ==========  ====================================
Reference and job                             Time        Verdict
============================================  ==========  ====================================
RTL as read by the reference writer, no       10 min      INCONCLUSIVE: no relation between
reset named, synthesized netlist                          the registers was found
the same, ``rst_bist_n`` held for 4 cycles    20 min      INCONCLUSIVE: budget used up
synthesis run's own word-level copy           3 s         EQUIVALENT, registers paired by
(``words.v``), placed netlist                             name, certificate checked
============================================  ==========  ====================================

The first reference names its registers anew, so they had to be paired by behaviour, which
found nothing within the budget. The word-level copy that synthesis writes keeps the
netlist's register names, and registers then pair one for one. Synthesis now fixes values
that the language leaves open as it reads the RTL, so that copy and the netlist agree on
them (the tile has two reads past the end of an array, in ``mbist_tile_config.sv``).

The placed netlist carries the stitched chains. The check holds ``scan_en`` at 0, takes
``scan_out`` off both sides and turns the control rule off, since every SI pin is a reader
that the RTL lacks. What it leaves out: glitches on clocks and resets, the scan outputs,
and an independent reading of the RTL (the reference comes from the same synthesis run).

The top's placed netlist, with the tiles compared at their pins, was proved the same way in
2 s.
