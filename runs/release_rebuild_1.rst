release_rebuild_1: releases 1.0 and 1.1 beside the lock of their day
=====================================================================

Releases 1.0 and 1.1 were signed off while the lock held only the two limits files,
signoff/mbist_tile.limits.toml and signoff/mbist_top.limits.toml. Neither file has changed
since, and both tags carry them byte for byte. From commit ``8463bc1`` the lock holds the
testbench (tb/) as well, with ECO 1's checks, and the bench of either release differs from
it. So an old release is rebuilt in a fresh clone with a lock folder of its own beside the
checkout that holds just the two limits files in its signoff/ folder.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Build, from the clone's root
   * - 1.0
     - ``2fb1b95`` (tag ``v1.0``)
     - ``make signoff``, then ``signoff run -j 8 --release`` on
       signoff/mbist_tile.toml and then on signoff/mbist_top.toml
   * - 1.1
     - ``edcb37b`` (tag ``v1.1``)
     - ``make signoff SIGNOFF_ARGS=--release``

The Makefile of 1.0 has no ``SIGNOFF_ARGS``, so its release bars come from the two
``signoff run --release`` calls after ``make signoff``, as in ``release_1``. At 1.1,
``make signoff-base`` also builds the 1.0 layouts, but with the bench of 1.1, and that
target was never run for a release, so 1.0 is rebuilt from its own tag.

For 1.1 the steps are as follows (1.0 likewise with ``v1.0`` and its own build commands):

1. Clone the repository into an empty folder and check the tag out
   (``git -C ringsted checkout -q v1.1``).
2. Copy the two limits files into the signoff/ folder of the lock folder beside the
   checkout, and nothing else.
3. Run ``signoff lock`` in the clone, which must pass.
4. Run ``make signoff SIGNOFF_ARGS=--release`` with an empty build folder.

Lock check
----------

``signoff lock`` was run in a clone at ``edcb37b`` beside a lock folder with only the two
limits files::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

The same clone beside a copy of the whole present lock (limits and tb/) fails at the
bench, as it should::

    fail files: 2 of 8 locked files are missing or changed: tb/mbist_ref_pkg.sv, tb/mbist_tb.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

A clone at ``v1.0`` gives the same two results. The lock check of the sign-off runs
themselves (``signoff run --only lock``) agrees:

=========  ==================  ====================  =====================================
Release    Configuration       Limits-only lock      Present lock
=========  ==================  ====================  =====================================
1.0        ``mbist_tile``      PASS, 2 of 2 items    not run
1.0        ``mbist_top``       PASS, 2 of 2 items    not run
1.1        ``mbist_tile``      PASS, 2 of 2 items    FAIL, 2 of 3 items, the two bench files
1.1        ``mbist_top_eco1``  PASS, 1 of 1 item     FAIL, 1 of 2 items, the two bench files
=========  ==================  ====================  =====================================

Not checked here
----------------

Only the lock was compared. Neither release was built or signed off again in this run;
their whole runs are ``release_1`` and ``release_2``. Note that the verdicts in
``release_1`` list ``lock`` as not applicable, so release 1.0 has not yet been signed off
with a limits-only lock beside it.
