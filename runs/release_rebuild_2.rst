release_rebuild_2: releases 2.0 and 2.1 beside the lock of their day
=====================================================================

From release 3.0 the lock gives ``clk_bist`` 833 ps, and its bench is that
of 2.1 (the 2.0 bench with ECO 2's checks). Neither matches what 2.0 and
2.1 were signed off against: both tags carry the limits at 909 ps, and
their tb/ is the 2.0 bench, since ECO 2's bench changes stood as a patch
in eco/. So each is rebuilt in a fresh clone of its tag beside a lock
folder of its own, holding that tag's two limits files and its tb/.
flow/release_lock.sh lays the two out from a tag, with the lock folder
placed where sign-off looks for it beside the clone::

    flow/release_lock.sh v2.1 <dir>/v2.1 <the lock folder beside <dir>/v2.1>
    cd <dir>/v2.1 && signoff lock

Run on this machine from commit ``2eff804``, for both tags::

    v2.1: pass files: 0 of 8 locked files are missing or changed
          LOCK PASS
    v2.0: pass files: 0 of 8 locked files are missing or changed
          LOCK PASS

The eight locked files are the two limits files and tb/mbist_tb.sv,
tb/mbist_ref_pkg.sv, tb/sram_fault_pkg.sv and the bench's three cell
models. The script was since given the lock folder as an argument, and
``signoff lock`` passed again for ``v2.1`` with it at commit ``ac6c22a``.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Build, from the clone's root
   * - 2.0
     - ``ba541f5`` (tag ``v2.0``)
     - ``make signoff SIGNOFF_ARGS=--release``, as in ``release_4``
   * - 2.1
     - ``3183222`` (tag ``v2.1``)
     - ``make signoff SIGNOFF_ARGS=--release``, as in ``release_5``

Only ``signoff lock`` was run here. The two builds were last run whole in
``release_4`` and ``release_5`` and were not run again.
