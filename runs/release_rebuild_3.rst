release_rebuild_3: release 3.0 rebuilt from its tag beside the lock
====================================================================

Release 3.0 (commit ``8837ad3``, tag ``v3.0``) was laid out by
``flow/release_lock.sh v3.0 <dir>/v3.0 <dir>/shared/lock`` in a fresh clone
of its tag beside a lock folder holding the tag's two limits files and its
bench, with the build folder an empty folder of its own. ``signoff lock``
passed there (0 of 8 locked files missing or changed), and then, from the
clone's root::

    make signoff SIGNOFF_ARGS=--release THREADS=10

ran from nothing to the end in 39 min 42 s with exit 0, on this machine,
from commit ``a99b56b`` of the repository (the script is unchanged since
``98dc960``).

Results
-------

- Both levels came out to the byte of the released layouts: tile DEF
  sha256 ``4ae87f7d...``, top DEF ``6bb6ec3a...``.
- Sign-off with the release bars, ``lock``, ``goals`` and ``record``
  passing::

      SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS mbist_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Every project check of the tag passed: clock check (insertion 589.2 ps),
  flat timing (+74.1 ps setup, +7.6 ps hold), tile exposure, scan
  simulation, xcheck, targets, the crosstalk bound with the tag's two open
  rows (split setup -18.3 ps, 8 endpoints, reported OPEN), the spare check
  and the hold causes.

The eight endpoints of the split reading's miss, as the rebuild read them
(``func``, slow corner, couplings twice on late paths), are those of
``closure_1``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
   * - -18.3
     - ``u_capture_0.pointer[5]``
     - ``u_registers.read_data[5]``
   * - -11.3
     - ``u_capture_0.full``
     - ``u_capture_0.write_event``
   * - -3.5, -3.0, -2.9, -2.3, -0.7
     - ``u_unload_reader.selected_bank[1]``
     - ``u_unload_fifo.g_slot[4, 5, 0, 7, 3].word[16]``
   * - -2.9
     - ``u_capture_0.pointer[4]``
     - ``u_registers.read_data[4]``

Open rows under keys without a colon
------------------------------------

Keys with a colon are sign-off's own (``NAME:CHECK:ITEM``), so the
project's rows for the coupling bound became
``crosstalk-bound.top.setup_split`` and ``crosstalk-bound.flat.setup_split``
(commit ``a99b56b``), and flow/crosstalk_summary.py reads rows by that
prefix. Run on the rebuild's readings (the folder that ``make
crosstalk-bound`` wrote) with signoff/pending as it stands, the summary
keeps the four split readings open and exits 0::

    the crosstalk bound holds in every scope and mode (bound and split judged)
    but for 4 readings listed open in signoff/pending

With a stale row added (``crosstalk-bound.tile.hold_split``, under which
nothing fails) it fails, exit 1::

    FAIL crosstalk-bound.tile.hold_split is listed open in ..., but nothing under it fails
    1 of the crosstalk checks could not run

and with the rows under their old keys it no longer keeps them open (exit
1, "the crosstalk bound breaks in 4 judged readings").
