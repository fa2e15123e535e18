Runs
====

Each row is one run of the flow at one level, with the RTL of its time. Runs F and FT are of the final revision, and C, T and T2 of the base revision. The release run rebuilt and signed off all four configurations of release 1.0 in one clean ``make signoff``. The grade's runs GL and GT1 to GT4 are of the 1 GHz grade, in the working build, and the release run of 1.1 rebuilt and signed off all six configurations in one clean ``make signoff`` (its released rows equal those of release 1.0). The rows of run R2 are the layout tool's figures on the finish stage's parasitics of the working build before release 1.2's run, not the sign-off's. The release run of 1.2 is of commit 5124ef1; its row (1 GHz top, a) is the failed sign-off of the same layout built from commit 546a3e0, before the swap stage's margin for input paths, and the other configurations' rows of both commits are equal. The release run of 1.3 is of commit cc935c8; its three lanes give release 1.2's rows again, and its tops are laid out anew from the top RTL with the ``STATUS.BUSY`` mend. Slacks are at the slow corner for setup and the fast corner for hold, with ideal clocks and placement parasitics. Overflow is global placement's final density overflow, and area counts cells, taps and macros. Routed runs give the whole sign-off's figures on extracted parasitics instead, their overflow is global routing's, and their DRC count is the router's markers. The SRAM views are typical only, so every figure on an SRAM path is an estimate. The top's figures rest on the lane's Liberty view.

=============================  =====  =============  ======  ==========  =======  ========  ===  ========
Run                            Level  Stage reached  WNS ps  TNS ps      Hold ps  Overflow  DRC  Area um2
=============================  =====  =============  ======  ==========  =======  ========  ===  ========
`lane_first_placement`_        lane   repair         +28.6   0           +4.8     0.098     --   6,435
`top_scan_enable`_ (before)    top    repair         -1,263  -6,298,054  +5.1     0.099     --   54,865
`top_scan_enable`_ (after)     top    repair         -164.0  -790        +5.1     0.099     --   54,901
`top_lane_reset_view`_ (lane)  lane   repair         +57.4   0           +5.4     0.099     --   6,436
`top_lane_reset_view`_ (top)   top    repair         -178.4  -1,102      +5.2     0.099     --   54,900
`window_depth`_ (depth 10)     lane   repair         +43.0   0           +5.2     --        --   --
`lane_first_route`_            lane   sign-off       +39.8   0           +11.7    0         3    6,854
`lane_port_buffers`_           lane   sign-off       +37.8   0           +11.0    0         3    7,276
`lane_routed_signoff`_         lane   sign-off       +44.9   0           +12.6    0         3    7,333
`top_first_route`_             top    sign-off       -58.5   -58.5       +7.9     0         0    57,897
`top_second_route`_            top    sign-off       +101.6  0           +3.9     0         0    57,833
`top_third_route`_             top    sign-off       +80.0   0           +11.4    0         0    59,712
`lane_stacked_macros`_         lane   sign-off       +41.7   0           +12.4    0         0    --
`lane_pins_and_eco`_ (B)       lane   sign-off       +37.5   0           +13.4    0         0    7,339
`lane_pins_and_eco`_ (C)       lane   sign-off       +35.8   0           +12.5    0         0    7,339
`lane_pins_and_eco`_ (E)       lane   sign-off       +35.8   0           +12.5    0         0    7,335
`top_fourth_route`_            top    sign-off       +52.8   0           +10.8    0         0    59,176
`base_clean_run`_ (C)          lane   sign-off       +37.0   0           +9.5     0         0    7,278
`base_clean_run`_ (T)          top    sign-off       +19.4   0           +6.9     0         0    59,295
`top_eco_and_final`_ (T2)      top    sign-off       +18.8   0           +14.8    0         0    59,520
`top_eco_and_final`_ (F)       lane   sign-off       +53.4   0           +13.4    0         0    7,303
`top_eco_and_final`_ (FT)      top    sign-off       +18.7   0           +14.8    0         0    59,533
`release_run`_ (base lane)     lane   sign-off       +37.0   0           +9.5     0         0    7,278
`release_run`_ (base top)      top    sign-off       +18.8   0           +14.8    0         0    59,520
`release_run`_ (final lane)    lane   sign-off       +53.4   0           +13.4    0         0    7,303
`release_run`_ (final top)     top    sign-off       +18.7   0           +14.8    0         0    59,533
`grade_1g`_ (GL, lane)         lane   sign-off       +57.7   0           +11.8    0         0    7,363
`grade_1g`_ (GT1, top)         top    sign-off       -0.2    -0.2        +14.5    0         --   59,654
`grade_1g`_ (GT4, top)         top    sign-off       +9.6    0           +14.6    0         0    59,494
`release_1_1`_ (1 GHz lane)    lane   sign-off       +57.7   0           +11.8    0         0    7,363
`release_1_1`_ (1 GHz top)     top    sign-off       +9.6    0           +14.6    0         0    59,494
`recovery_1_2`_ (R2, lane)     lane   final files    +43.5   0           +15.3    --        0    7,182
`recovery_1_2`_ (R2, top)      top    final files    +83.8   0           +17.0    --        0    59,137
`recovery_1_2`_ (R2, lane F)   lane   final files    +22.2   0           +14.8    --        0    7,239
`recovery_1_2`_ (R2, top F)    top    final files    +83.8   0           +16.9    --        0    59,142
`recovery_1_2`_ (R2, lane 1G)  lane   final files    +29.6   0           +10.1    --        0    7,247
`recovery_1_2`_ (R2, top 1G)   top    final files    +5.2    0           +15.6    --        0    59,037
`release_1_2`_ (base lane)     lane   sign-off       +53.9   0           +15.7    --        --   --
`release_1_2`_ (base top)      top    sign-off       +74.8   0           +16.1    --        --   --
`release_1_2`_ (final lane)    lane   sign-off       +33.2   0           +13.6    --        --   --
`release_1_2`_ (final top)     top    sign-off       +71.7   0           +16.0    --        --   --
`release_1_2`_ (1 GHz lane)    lane   sign-off       +40.8   0           +11.5    --        --   --
`release_1_2`_ (1 GHz top, a)  top    sign-off       -2.3    -7.4        --       --        --   --
`release_1_2`_ (1 GHz top)     top    sign-off       +8.5    0           +14.2    --        --   --
`release_1_3`_ (base top)      top    sign-off       +81.1   0           +13.9    --        --   --
`release_1_3`_ (final top)     top    sign-off       +80.8   0           +14.6    --        --   --
`release_1_3`_ (1 GHz top)     top    sign-off       +13.7   0           +16.2    --        --   --
=============================  =====  =============  ======  ==========  =======  ========  ===  ========

For the routed top, WNS and hold are the sign-off's where it timed the layout on the final views (runs 1 and 3), else the flow's on extracted wires. The deck did not finish at the top in run 3. In ``top_fourth_route`` it judged all 198 of its windows and found no marker beyond those of stock blocks, and run B of ``lane_pins_and_eco`` is the one routed run in which it found one (V0.M1.AUX.3, from the router's M1 patches). The DRC column counts the router's markers. The routed base top of the release run of 1.3 is pictured in ``fiber_walker_routed.png``, and the 1 GHz grade's routed top of run GT4 in ``fiber_walker_1g_routed.png``. The grade's runs are at 1.000 ns; GT1 is the partial sign-off of slack, electrical and clocks before its threshold swap, and its whole sign-off failed the frozen pins.

The placed base lane of the release run (run 1.0, the placed database of its clean ``make signoff``) is pictured in ``walker_lane_placed.png``, and the routed lane in ``walker_lane_routed.png``. ``fiber_walker_placed.png`` shows the base top of the release run of 1.3 (``release_1_3``) after its clock tree stage, with the standard cells coloured by unit (``make pictures``). Synthesis keeps the unit's name only on registers, clock gates and SRAMs, so every other logic cell and repair buffer is drawn in the unit of the nearest named cells that it feeds, or of those that feed it where it feeds none, as at a lane pin or an output port. The buffer trees of the resets and the scan enable are drawn with the other cells, and tap cells are left out.

.. _lane_first_placement: lane_first_placement.rst
.. _top_scan_enable: top_scan_enable.rst
.. _top_lane_reset_view: top_lane_reset_view.rst
.. _window_depth: window_depth.rst
.. _lane_first_route: lane_first_route.rst
.. _lane_port_buffers: lane_port_buffers.rst
.. _lane_routed_signoff: lane_routed_signoff.rst
.. _top_first_route: top_first_route.rst
.. _lane_stacked_macros: lane_stacked_macros.rst
.. _lane_pins_and_eco: lane_pins_and_eco.rst
.. _top_fourth_route: top_fourth_route.rst
.. _base_clean_run: base_clean_run.rst
.. _top_eco_and_final: top_eco_and_final_revision.rst
.. _release_run: release_run.rst
.. _grade_1g: grade_1g.rst
.. _release_1_1: release_1_1.rst
.. _recovery_1_2: recovery_1_2.rst
.. _release_1_2: release_1_2.rst
.. _release_1_3: release_1_3.rst

.. _top_second_route: top_second_route.rst
.. _top_third_route: top_third_route.rst

The project's own figures (flat timing across the levels, utilization as planned, SLVT share, port skew and insertion delay) are in ``handoff_figures.rst``, and the gate-level shift and reset simulations in ``scan_and_reset_sim.rst``.
