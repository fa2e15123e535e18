Runs
====

Each row is one run of the flow at one level, with the RTL of its time. Slacks are at the slow corner for setup and the fast corner for hold, with ideal clocks and placement parasitics. Overflow is global placement's final density overflow, and area counts cells, taps and macros. No run has been routed, so no DRC count exists yet. The SRAM views are typical only, so every figure on an SRAM path is an estimate. The top's figures rest on the lane's Liberty view.

=============================  =====  =============  ======  ==========  =======  ========  ===  ========
Run                            Level  Stage reached  WNS ps  TNS ps      Hold ps  Overflow  DRC  Area um2
=============================  =====  =============  ======  ==========  =======  ========  ===  ========
`lane_first_placement`_        lane   repair         +28.6   0           +4.8     0.098     --   6,435
`top_scan_enable`_ (before)    top    repair         -1,263  -6,298,054  +5.1     0.099     --   54,865
`top_scan_enable`_ (after)     top    repair         -164.0  -790        +5.1     0.099     --   54,901
`top_lane_reset_view`_ (lane)  lane   repair         +57.4   0           +5.4     0.099     --   6,436
`top_lane_reset_view`_ (top)   top    repair         -178.4  -1,102      +5.2     0.099     --   54,900
latest lane                    lane   repair         +24.6   0           +5.2     0.099     --   6,508
latest top                     top    repair         -456.4  -1,620      +3.8     0.100     --   54,656
=============================  =====  =============  ======  ==========  =======  ========  ===  ========

The latest runs are pictured in ``walker_lane_placed.png`` and ``fiber_walker_placed.png`` (``make pictures``).

.. _lane_first_placement: lane_first_placement.rst
.. _top_scan_enable: top_scan_enable.rst
.. _top_lane_reset_view: top_lane_reset_view.rst
.. _window_depth: window_depth.rst
