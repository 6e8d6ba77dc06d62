release_3: a release run of the layouts of make_signoff_5
=========================================================

Commit ``01be575`` carries the same layouts as ``make_signoff_5`` (commit ``0e7787d``). The
commits between change documents, the judging scripts of the floorplan check, ``make
targets``, ``make hold-causes`` and the coupling case, and the capture SRAMs' extra power in
the top's sign-off configuration (2.9 to 2.8 mW). In a fresh clone of it, beside the lock, with an empty build folder, ``signoff
lock`` passed and ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran in 58 min 56 s:

- It rebuilt both layouts to the byte of ``make_signoff_5`` (final DEF sha256 ``c9e05bad...``
  for the tile and ``00e52105...`` for the top).
- ``signoff run -j 8 --release`` passed on both levels, with ``lock`` and ``record``::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2108 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Of the project's checks, ``clock-check`` (insertion 589.7 ps, skew 68.6 ps slow and 42.0 ps
  fast), ``flat-timing``, ``tile-exposure`` (no top net over a tile), ``scan-sim``, ``xcheck``,
  ``targets``, ``spare-check`` (24 and 47 clusters, no fault) and the two hold counts passed.
- ``crosstalk-bound`` failed on the split reading, as in ``make_signoff_5``::

    BROKEN top_func setup split: -6.1 ps, 1 endpoints, u_unload_reader.read_address[3]$_DFFE_PP_/QN to u_capture_2.u_sram.u_macro/addr_in[3]

  and with it ``make signoff`` (exit 2).

So this commit is not release 2.0: its top misses the split reading. The top was then given
stronger drive on its long runs (``coupling_3``), and release 2.0 is the release run of that
layout (``release_4``). The sign-off report of the top here gave 151.5 mW on the virus
workload and 1.516% and 1.586% of static drop at the bumps, with the capture SRAMs at 2.8 mW
of extra power each (``power.macro_mw``).
