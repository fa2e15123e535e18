Top, second routed sign-off
===========================

The top was rebuilt on the lane's views of 18:55 with the fixes of the first run, and the whole sign-off ran for 16 minutes until the lane's outline changed under it (the lane grew to 1,820 sites and the top to 8,200, at 19:36). It was then stopped, and its lines for ``lvs`` and ``electrical`` are read with that in mind.

The naming fix held: ``structure`` has no loops, fighting drivers or undriven pins left, and ``equiv`` proves every output and register. Setup and hold passed in both modes at all three corners, as did placement, grid, parasitics, corners, design, size, bench and coverage.

``electrical`` failed on slew at six lane inputs in shift mode only::

    FAIL  electrical   slew/shift/SS: 6 pins over; worst u_lane3/task_root[77] 0.3533 ns (at most 0.2621),
                       u_lane2/task_root[90] 0.2765 ns (at most 0.2306)

The flow times the functional constraints alone and saw these nets within the limits of the lane's view. Repair at global route now keeps a fifth of every slew limit in hand.

``lvs`` failed because the lane's GDS had grown to 99.36 um while the top's GDS still held the lane of 96.12 um::

    FAIL  lvs          gds/cells: walker_lane is not drawn as in its library

The top was placed again on the new floorplan (``make top``) and taken through the back end on the lane's views of 19:37. The next run reads a copy of the checkout with the lane's and the top's built files taken together, so that later edits cannot mix in.

=========================  ===================  ===================
Figure                     Run 2 (96.12 lane)   Rebuilt (99.36)
=========================  ===================  ===================
setup, extracted (flow)    +101.6 ps            +72.2 ps
hold, extracted (flow)     +3.9 ps              +11.6 ps
router markers             0                    0
port buffers               1,449                1,468
=========================  ===================  ===================

Not checked in this run: DRC (stopped in its first windows), routing, clocks, sdc, constrained, exceptions, power, ir, gatesim, mutants, levels and record.
