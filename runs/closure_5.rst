closure_5: hold buffers off the worst setup paths of the top
============================================================

Release 3.2 left one row open: three hold buffers of the flow's repair
stood on two of the 20 worst setup paths flat in ``func`` (``make
setup-hold-buffers``). Read flat at the fast corner on 3.2's layout, the
hold paths through them had far more than those buffers gave: 62.6 ps
through ``hold9823`` and ``hold11943`` (36.1 ps of their own delay) into
input buffer 2's head request, and 35.9 ps through ``hold12102`` (17.8 ps)
into merge bank 2's ``identity_value[55]`` registers. Neither miss that
they once mended was there any more, so they could go. The RTL, the tile
(DEF ``4ae87f7d...``, 3.0's) and every stage up to the closure ECO are
3.2's, and in ``t3`` and ``t4`` below the closure ECO's routed database
came out to the byte of 3.2's.

Four trials of a step that removes such buffers were run on the routed
top, each with ``make top-route THREADS=8`` on the project's build folder,
which redoes the threshold trim, the closure ECO and the final stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Step
     - Removed
     - Outcome
   * - ``t1``
     - inside the closure ECO, after its sizing; a buffer goes where its
       worst hold path in the split reading at the fast corner, less the
       delays of every hold buffer on that path, keeps 10 ps over the
       ECO's hold floor of 3 ps
     - none of 12 candidates
     - none kept 13 ps so: on the chains every buffer was counted
       against each, and ``hold12102``, alone on its path, had 12.7 ps
   * - ``t2``
     - as ``t1``, less only the buffers chosen before it on that path,
       worst setup path first and the longest delay first
     - 5
     - hold buffers on the 20 worst paths down to one (``hold12102``, 12.7
       ps left against 13); the split reading broken at -0.3 ps on
       ``u_config_master.response_data[21]``
   * - ``t3``
     - as ``t2``, but as a round of its own (flow/eco_hold.tcl) on the
       routed result of the closure ECO, read from a new extraction
     - 5
     - the split reading as in 3.2 (+5.3 ps); ``hold12102`` still kept
       (12.7 ps left against 13)
   * - ``t4``
     - as ``t3``, with the keep at 5 ps (below)
     - 6
     - no hold buffer on the 20 worst setup paths flat; top DEF
       ``e00a12ed...``; SIGNOFF PASS and every project check passed

``t2`` routed the five merged nets together with the closure ECO's own
changes. The detailed router then took a different route for the net of
``rebuffer6314``, which the ECO resizes from INVx1 to INVx2 on the path
into ``response_data[21]``: 11.2 against 10.5 fF of load, and the five
inverters of that long run 5.6 ps slower at twice the coupling, which
left the endpoint at -0.3 ps where 3.2 read +5.3 ps. In ``t3`` and ``t4``
the closure ECO routes as in 3.2, and the round then routes only the nets
whose loads it moved.

The keep covers the error of the round's estimate of hold without a
buffer. On each path of a removal, the routed split reading came out
above the estimate: in ``t2`` by 2.3, 1.9 and 2.0 ps on the three paths
(estimates 13.9, 13.8 and 13.9 ps, read 16.2, 15.7 and 15.9 ps), and in
``t3`` by 1.5, 1.1 and 1.4 ps (estimates 14.5, 14.3 and 14.4 ps, read
16.0, 15.4 and 15.8 ps). The 10 ps of ``t1`` to ``t3`` had been set before
any was read; ``t4`` keeps 5 ps, twice the largest of the six errors.

The run of ``t4``
-----------------

At ``5fe6317`` with flow/eco_hold.tcl and its stage in flow/flow.mk:
``make top-route THREADS=8``, ``make top-power-sources`` (equal to
signoff/mbist_top.sources.toml), ``signoff run -j 8 --record
signoff/mbist_top.toml`` on the top (29 checks passed; the tile's
sign-off report of ``closure_4`` is that of the same tile), then ``make
project-checks`` twice and ``make vt-leakage``. The first ``make
project-checks`` ran beside the top's sign-off and its ``targets`` failed,
since sign-off empties its folder before it runs; every other check
passed. ``make targets`` run again after sign-off passed, and so did the
second ``make project-checks`` in whole, with signoff/pending empty.

The round's report (build/mbist_top/eco_hold.txt) found 12 hold buffers
on the top's 40 worst setup paths and removed six:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Setup path before (ps)
     - Split hold through it (ps)
     - Left without it, estimated (ps)
     - Into
   * - ``hold9823`` (HB2xp67, 22.8 ps)
     - 74.5
     - 37.3
     - 14.5
     - ``g_input[2].u_input_buffer.head_request[2]``
   * - ``hold12102`` (BUFx2, 17.5 ps)
     - 83.5
     - 30.2
     - 12.7
     - ``g_bank[2].u_merge.g_entry[3].identity_value[55]``
   * - ``hold9721``, ``hold11838`` (BUFx2)
     - 84.4
     - 38.9
     - 14.3
     - ``g_bank[2].u_crossbar.out_record[12]``
   * - ``hold9711``, ``hold11785`` (BUFx2)
     - 86.4
     - 38.2
     - 14.4
     - ``g_bank[2].u_crossbar.out_record[6]``

The other six stay, each with less than 8 ps left without it:
``hold11943`` beside ``hold9823`` (1.7 ps), two on each crossbar path
(2.9 to 3.1 ps), and ``hold11499`` into merge bank 3 (7.7 ps). Read flat
at the slow corner afterwards, the paths through the buffers that stay
have 129.5 ps (input buffer 2), 142.8 and 142.2 ps (crossbar bank 2) of
setup, and merge bank 2's entry gate enable 102.2 ps, now from another
register. The round routed six nets again, with no routing or antenna
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure_4`` (3.2)
     - ``closure_5`` ``t4``
   * - hold buffers on the 20 worst setup paths, flat
     - three on two paths, of 74.5 and 83.5 ps (open)
     - none; the 20th path has 84.8 ps
   * - setup and hold, top, sign-off
     - +89.5 / +8.4 ps
     - +89.5 / +8.4 ps
   * - setup and hold, flat (``make flat-timing``)
     - +74.1 / +7.6 ps
     - +74.1 / +7.6 ps
   * - coupling bound, split, setup / hold, top and flat
     - +5.3 / +2.3 and +0.7 ps
     - +5.3 / +2.3 and +0.7 ps
   * - hold buffers, tile / top
     - 1,176 / 2,478
     - 1,176 / 2,472
   * - cells of the top (spares apart) / spares
     - 29,402 / 293 (1.00%, 34 clusters, 29.9 um)
     - 29,396 / 293 (1.00%, 34 clusters, 29.9 um)
   * - cell area of the top
     - 5,174.9 um2
     - 5,174.4 um2
   * - virus power of the top
     - 167.081 mW
     - 167.078 mW
   * - leakage at TT of the top, sign-off's power report / ``make
       vt-leakage``
     - 0.5344 / 0.5335 mW
     - 0.5344 / 0.5335 mW
   * - static drop of the top at virus power, VDD / VSS
     - 1.675 / 1.752%
     - 1.675 / 1.752% (``make targets`` at 1.25x: 2.094 / 2.190%, summed
       with the tile 2.463 / 2.548%)
   * - insertion, skew SS / FF (``make clock-check``)
     - 580.0 ps, 50.3 / 34.9 ps
     - 580.0 ps, 50.3 / 34.9 ps
   * - ``rec_ready`` side (``make port-sides``)
     - 351.8 of 360 ps
     - 351.8 of 360 ps

Read flat after the run, the path through ``hold11499``, one of the six
that stay, has 82.8 ps of setup into merge bank 3's entry gate 0 enable,
below the 20th path's 84.8 ps. The check and the round read one path an
endpoint, and that endpoint's worst path (77.7 ps, from
``g_bank[3].u_merge.incoming_record[126]``) has no hold buffer, so the
check does not count it.

The top's outline, pins and pin order and the tile's compare equal with
3.0's (``make pin-compare``). ``make setup-hold-buffers`` failed once on
this layout before signoff/pending lost its row ("listed open ... but
none was found"), as it should.
