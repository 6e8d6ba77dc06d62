release_7: a release run of 3.1's first candidate, not released
================================================================

Commit ``56443e9`` was built and signed off as release 3.1's candidate in
a fresh clone beside the lock, with an empty build folder of its own::

    make signoff SIGNOFF_ARGS=--release THREADS=10

It ran from 08:27:14 to 09:01:17 UTC (34 min 3 s) and exited 0:

- The tile came out to the byte of 3.0's (final DEF sha256
  ``4ae87f7d...``) and the top to the byte of ``t7`` of runs/speed_2.rst
  (``85de970a...``).
- Sign-off with the release bars, ``lock``, ``goals`` and ``record``
  passing::

    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every project check passed, with the open rows of signoff/pending
  reported OPEN: the coupling bound's split reading (-31.5 ps on three
  endpoints at the top and flat), ``rec_ready`` of tile 0 (365.0 ps against
  360) and the hold buffers on the worst setup paths. Insertion 608.7 ps,
  skew 47.5 / 40.3 ps, flat setup +74.1 ps and hold +7.6 ps, summed drop at
  1.25 times 2.463% on VDD and 2.548% on VSS, the capture SRAMs' top-up
  derived at 3.2 mW as configured.

Why it was not released
-----------------------

The top's power check read 167.518 mW of virus power at 833 ps, over 3.0's
167.368 mW, and 0.5458 mW of leakage at TT, over 3.0's 0.5456 mW, where
the release may raise neither. At the top-up of 3.1 mW the same layout had
read 167.118 mW; the capture SRAMs' own Liberty power on this layout fell
to 3.38 mW, so their top-up rose to 3.2 mW and the virus power with it.

The top's own power in that report: internal 27.188 mW, switching
10.986 mW, leakage 0.546 mW; by group, sequential 11.918 mW, combinational
8.153 mW, clock 5.112 mW. Every one of the top's flip-flops was LVT. The
threshold trim between detailed routing and the final report
(flow/vt_trim.tcl, commit ``faffee2``, runs/speed_2.rst) was made from this
reading, and the release was run again on it (``release_8``).
