Runs
====

Each run that decided something has a line here and a record of its own. Setup figures are
at the slow corner and hold at the fast corner, from the flow's stage summaries
(``build/<level>/<stage>_summary.txt``). Up to detailed placement the clocks are ideal and
the wires estimated, so hold figures there only show where repair will be needed. Area is
the standard-cell area (SRAMs and tiles apart) and utilization counts the SRAMs. Overflow is
global placement's up to detailed placement, and the global route's, in tracks short of
room, from the clock tree on. Later stages time the extracted routes at each corner.

=======================  ==========  ==================  ========  ========  =========  ========  ===  =======================
Run                      Level       Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2), utilization
=======================  ==========  ==================  ========  ========  =========  ========  ===  =======================
`tile_place_1`_          mbist_tile  detailed placement  +78       0         -14        0.098     n/a  3,226, 60.4%
`top_place_1`_           mbist_top   detailed placement  -846      -1,869    +0.2       0.098     n/a  4,580, 40.1%
`top_place_2`_           mbist_top   detailed placement  -819      -1,764    -11        0.100     n/a  4,560, 40.1%
`floorplan_check_1`_     mbist_tile  floorplan check     n/a       n/a       n/a        n/a       n/a  n/a
`equiv_1`_               mbist_tile  equivalence         n/a       n/a       n/a        n/a       n/a  n/a
`place_2`_ (tile)        mbist_tile  detailed placement  -5.5      -5.5      -14        0.100     n/a  3,855, 60.9%
`place_2`_ (top)         mbist_top   detailed placement  -72.7     -1,059    -11        0.098     n/a  4,582, 43.4%
`scan_order_1`_ (tile)   mbist_tile  detailed placement  +85.8     0         -14        0.100     n/a  3,849, 60.8%
`scan_order_1`_ (top)    mbist_top   detailed placement  +38.3     0         -14        0.099     n/a  4,592, 43.4%
`regions_1`_             mbist_top   detailed placement  +23.4     0         -7.6       0.093     n/a  4,700, 43.5%
`place_3`_ (tile)        mbist_tile  detailed placement  +111.4    0         -14.2      0.098     n/a  3,857, 60.9%
`place_3`_ (top)         mbist_top   detailed placement  +9.6      0         -8.5       0.095     n/a  4,722, 43.5%
`tile_route_1`_          mbist_tile  GDS and views       +172.1    0         +6.5       0 tracks  0    4,388, 58.3%
`top_route_1`_ (before)  mbist_top   global route        -678      -135,291  -20.7      25,188    n/a  8,357, 51.2%
`top_route_1`_ (after)   mbist_top   GDS                 +51.6     0         +6.8       0 tracks  0    6,239, 49.4%
`signoff_tile_1`_        mbist_tile  sign-off            +164.3    0         +6.7       0 tracks  0    4,450, 58.9%
`clock_1`_               mbist_top   GDS, flat clocks    -122.7    -1,305    +7.6       0 tracks  0    6,453, 49.6%
`signoff_top_1`_         mbist_top   sign-off            -29.3     -29.3     +3.5       0 tracks  0    6,398, 49.6%
`gatesim_1`_             mbist_tile  gate-level runs     n/a       n/a       n/a        n/a       n/a  n/a
`signoff_tile_2`_        mbist_tile  sign-off, PASS      +173.7    0         +6.8       0 tracks  0    4,450, 59.3%
`signoff_top_2`_         mbist_top   sign-off, 5 fail    -23.5     -54.2     +4.7       0 tracks  0    6,512, 49.7%
`top_route_2`_ (router)  mbist_top   GDS                 +61.8     0         +8.6       0 tracks  0    5,924, 49.2%
`top_route_2`_ (grid)    mbist_top   GDS                 +93.7     0         +7.1       0 tracks  0    5,613, 48.9%
`signoff_tile_3`_        mbist_tile  sign-off, PASS      +173.7    0         +6.8       0 tracks  0    4,450, 59.3%
`signoff_top_3`_         mbist_top   sign-off, PASS      +118.9    0         +4.0       0 tracks  0    5,613, 48.9%
`rtl_freeze`_            both        RTL freeze          n/a       n/a       n/a        n/a       n/a  n/a
`make_signoff_1`_        both        make signoff, PASS  +118.9    0         +4.0       0 tracks  0    5,613, 48.9%
`make_signoff_2`_        both        make signoff, PASS  +118.9    0         +4.0       0 tracks  0    5,613, 48.9%
`hold_repair_1`_         both        GDS, hold by cause  +36.3     0         +6.7       0 tracks  0    4,960, 48.4%
`signoff_tile_4`_        mbist_tile  sign-off, record    +179.7    0         +6.6       0 tracks  0    4,017, 55.0%
`top_route_3`_           mbist_top   GDS, flat clocks    +36.3     0         +6.7       0 tracks  0    4,960, 48.4%
`signoff_top_4`_         mbist_top   sign-off, levels    +50.5     0         +6.9       0 tracks  0    4,960, 48.4%
`make_signoff_3`_        mbist_tile  make signoff, PASS  +179.7    0         +6.6       0 tracks  0    4,017, 55.0%
`make_signoff_4`_        both        make signoff, PASS  +50.5     0         +6.6       0 tracks  0    4,960, 48.4%
`release_1`_             both        release 1.0, PASS   +50.5     0         +6.6       0 tracks  0    4,960, 48.4%
`crosstalk_1`_           both        coupling bound      +2.9      0         -2.7       n/a       n/a  n/a
`eco_1_function`_        mbist_top   ECO 1, bench        n/a       n/a       n/a        n/a       n/a  n/a
`signoff_tile_5`_        mbist_tile  sign-off, record    +179.7    0         +6.6       0 tracks  0    4,017, 55.4%
`eco_1`_                 mbist_top   ECO 1, sign-off     +50.5     0         +6.9       0 tracks  0    4,961, 48.6%
`release_2`_             both        release 1.1, PASS   +50.5     0         +6.6       0 tracks  0    4,961, 48.6%
`release_rebuild_1`_     both        lock of 1.0, 1.1    n/a       n/a       n/a        n/a       n/a  n/a
`floorplan_study_1`_     mbist_top   GDS, trial E        +35.4     0         +5.5       0 tracks  0    5,110, 58.3%
`spares_1`_              both        GDS, trials         +57.3     0         +7.5       0 tracks  0    n/a
`hold_repair_2`_         mbist_top   GDS, flat clocks    +126.7    0         +6.1       0 tracks  0    n/a
`coupling_2`_            both        coupling bound      -6.1      -6.1      +0.1       n/a       n/a  n/a
`make_signoff_5`_        both        make signoff        +95.1     0         +7.2       0 tracks  0    4,907, 58.1%
`release_3`_             both        release run, open   +95.1     0         +7.2       0 tracks  0    4,907, 58.1%
`coupling_3`_            mbist_top   coupling bound      +3.5      0         +1.9       n/a       0    4,968, 58.1%
`signoff_top_6`_         both        sign-off, PASS      +88.4     0         +7.1       0 tracks  0    4,968, 58.1%
`release_4`_             both        release 2.0, PASS   +88.4     0         +7.1       0 tracks  0    4,968, 58.1%
`eco_2_function`_        mbist_top   ECO 2, bench        n/a       n/a       n/a        n/a       n/a  n/a
`eco_2`_                 mbist_top   ECO 2, sign-off     +88.4     0         +7.1       0 tracks  0    4,968, 58.1%
`release_5`_             both        release 2.1, PASS   +88.4     0         +7.1       0 tracks  0    4,968, 58.1%
`gap_1`_                 both        2.1 at 833 ps       +0.1      0         +7.1       n/a       n/a  4,968, 58.1%
`release_rebuild_2`_     both        lock of 2.0, 2.1    n/a       n/a       n/a        n/a       n/a  n/a
`rtl_speed_1`_           mbist_top   RTL, synthesis      n/a       n/a       n/a        n/a       n/a  n/a
`speed_1`_               both        GDS, 10 trials      +78.5     0         +15.2      0 tracks  0    n/a
`closure_1`_             both        sign-off, record    +84.5     0         +15.0      0 tracks  0    5,277, 58.5%
`release_6`_             both        release 3.0, PASS   +84.5     0         +15.0      0 tracks  0    5,277, 58.5%
`release_rebuild_3`_     both        3.0 from its tag    +84.5     0         +15.0      0 tracks  0    5,277, 58.5%
`rtl_speed_2`_           mbist_top   RTL, synthesis      n/a       n/a       n/a        n/a       n/a  n/a
`speed_2`_               both        GDS, 9 trials       +76.5     0         +10.5      0 tracks  0    n/a
`closure_2`_             both        sign-off, record    +88.6     0         +10.4      0 tracks  0    5,176, 58.4%
`release_7`_             both        release run, power  +88.5     0         +10.4      0 tracks  0    5,176, 58.4%
`release_8`_             both        release 3.1, PASS   +88.6     0         +10.4      0 tracks  0    5,176, 58.4%
`closure_3`_             both        closure ECO         +88.6     0         +10.4      0 tracks  0    5,168, 58.3%
`release_9`_             both        release 3.1, PASS   +88.6     0         +10.4      0 tracks  0    5,168, 58.3%
`crossing_reset_1`_      mbist_top   bench, reset mend   n/a       n/a       n/a        n/a       n/a  n/a
`closure_4`_             both        sign-off, record    +89.5     0         +8.4       0 tracks  0    5,175, 58.3%
`release_10`_            both        release 3.2, PASS   +89.5     0         +8.4       0 tracks  0    5,175, 58.3%
`closure_5`_             mbist_top   sign-off, record    +89.5     0         +8.4       0 tracks  0    5,174, 58.3%
`release_11`_            both        release 3.3, PASS   +89.5     0         +8.4       0 tracks  0    5,174, 58.3%
=======================  ==========  ==================  ========  ========  =========  ========  ===  =======================

.. _tile_place_1: tile_place_1.rst
.. _top_place_1: top_place_1.rst
.. _top_place_2: top_place_1.rst
.. _floorplan_check_1: floorplan_check_1.rst
.. _equiv_1: equiv_1.rst
.. _place_2: place_2.rst
.. _scan_order_1: scan_order_1.rst
.. _regions_1: regions_1.rst
.. _place_3: place_3.rst
.. _tile_route_1: tile_route_1.rst
.. _top_route_1: top_route_1.rst
.. _signoff_tile_1: signoff_tile_1.rst
.. _clock_1: clock_1.rst
.. _signoff_top_1: signoff_top_1.rst
.. _gatesim_1: gatesim_1.rst
.. _signoff_tile_2: signoff_tile_2.rst
.. _signoff_top_2: signoff_top_2.rst
.. _top_route_2: top_route_2.rst
.. _signoff_tile_3: signoff_tile_3.rst
.. _signoff_top_3: signoff_top_3.rst
.. _rtl_freeze: rtl_freeze.rst
.. _make_signoff_1: make_signoff_1.rst
.. _make_signoff_2: make_signoff_2.rst
.. _hold_repair_1: hold_repair_1.rst
.. _signoff_tile_4: signoff_tile_4.rst
.. _top_route_3: top_route_3.rst
.. _signoff_top_4: signoff_top_4.rst
.. _make_signoff_3: make_signoff_3.rst
.. _make_signoff_4: make_signoff_4.rst
.. _release_1: release_1.rst
.. _crosstalk_1: crosstalk_1.rst
.. _eco_1_function: eco_1_function.rst
.. _signoff_tile_5: eco_1.rst
.. _eco_1: eco_1.rst
.. _release_2: release_2.rst
.. _release_rebuild_1: release_rebuild_1.rst
.. _floorplan_study_1: floorplan_study_1.rst
.. _spares_1: spares_1.rst
.. _hold_repair_2: hold_repair_2.rst
.. _coupling_2: coupling_2.rst
.. _make_signoff_5: make_signoff_5.rst
.. _release_3: release_3.rst
.. _coupling_3: coupling_3.rst
.. _signoff_top_6: signoff_top_6.rst
.. _release_4: release_4.rst
.. _eco_2_function: eco_2_function.rst
.. _eco_2: eco_2.rst
.. _release_5: release_5.rst
.. _gap_1: gap_1.rst
.. _release_rebuild_2: release_rebuild_2.rst
.. _rtl_speed_1: rtl_speed_1.rst
.. _speed_1: speed_1.rst
.. _closure_1: closure_1.rst
.. _release_6: release_6.rst
.. _rtl_speed_2: rtl_speed_2.rst
.. _speed_2: speed_2.rst
.. _closure_2: closure_2.rst
.. _release_7: release_7.rst
.. _release_8: release_8.rst
.. _closure_3: closure_3.rst
.. _release_9: release_9.rst
.. _crossing_reset_1: crossing_reset_1.rst
.. _closure_4: closure_4.rst
.. _release_10: release_10.rst
.. _closure_5: closure_5.rst
.. _release_11: release_11.rst
.. _release_rebuild_3: release_rebuild_3.rst
