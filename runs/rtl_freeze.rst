rtl_freeze: the RTL frozen at commit 1d12626
============================================

The RTL of both levels is frozen at commit ``1d12626`` ("Register the tiles'
configuration answers at the top before the read mux"), the last commit that
touched rtl/. Its last two changes each came from a report:

- ``39fb775``: the reset synchronizer's bypass select is built from fixed
  cells, because synthesis had folded it into a gate through which the raw
  reset still reached the domain with ``test_mode`` low, which sign-off's
  crossings check found in the functional mode.
- ``1d12626``: the top registers ``cfg_rdata`` and ``cfg_rvalid`` before the
  read mux, because that path missed setup by 23 ps from the far tile
  (``signoff_top_2``) and the plan has every tile output land on a register
  of the top first. Tile reads now answer one cycle later.

Both levels then passed the function checks of a whole sign-off run on this
RTL:

=============  ==================  ==================
Check          ``signoff_tile_3``  ``signoff_top_3``
=============  ==================  ==================
bench          15 of 15            16 of 16
coverage       3 of 3              3 of 3
mutants        2 of 2              2 of 2
gatesim        24 of 24            24 of 24
=============  ==================  ==================

From this commit on, an RTL change needs a reason from a report, a review
or a failing test, and CI (``make ci``) runs coverage as well as mutants at
both levels.
