signoff_tile_2: the tile signed off
===================================

``signoff run -j 6 signoff/mbist_tile.toml`` on the routed tile of
``signoff_tile_1`` (second layout), after four changes that were not the
layout's:

- the tile's configuration lists its six constant merge-count outputs and its
  unread inputs (``cfg_wdata`` bits 20 to 31, ``test_mode``) with reasons;
- the SRAM models find planted faults inside a flattened netlist
  (``gatesim_1``);
- ``power.macro_mw`` adds 0.9 mW to each 256x64 and 128x64 macro, from
  ``tests/targets/sram_power.py`` (the 256x32 macro's own 3.1 mW already
  exceeds its 2.5 mW);
- the tile's testbench, which runs the top's RTL around the tile, has models of
  the two kit cells of the top's reset bypass.

A first whole run failed only ``record``, because the added SRAM power moved
``power_mw`` from 24.1 to 26.8 mW. ``--only power --record`` renewed that
figure, and the next whole run passed::

  PASS  slack        54 of 54 items passed, 379 s
  PASS  ir           2 of 2 items passed, 918 s
  PASS  mutants      2 of 2 items passed, 952 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS mbist_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===============================  ===========
Figure                           value
===============================  ===========
setup slack, every mode (ns)     +0.174
hold slack, every mode (ns)      +0.007
clock latency, skew (ns)         0.203, 0.022
clock slew at registers (ps)     51.5
IR drop, worst rail              0.27% (limit 0.6%)
power, virus (mW)                26.8
placed cells, utilization        24,799, 59.3%
router violations                0
===============================  ===========

The whole check lines are in ``signoff_mbist_tile.txt``. The SRAMs have a
typical Liberty view only, so the power and IR figures are estimates, as
sign-off notes.
