Top, lane reset pin in the lane view
====================================

After the scan enable fix the top missed only at the four lanes' ``rst_n`` pins, by up to 164 ps. The lane's slow view gives ``rst_n`` a setup of 1,042 to 1,199 ps (it grew with each lane run), so the top's single reset synchronizer would have to reach each lane within 0 to 100 ps of the clock. It reaches them in 131 to 264 ps through a chain of buffers across the south band::

    u_reset_core.stage2_n/CLK -> 6 buffers -> u_lane0/rst_n   arrival 244.0
    u_lane0 setup (walker_lane view)                           required 65.6   slack -178.4

The lane's own timing does not support that setup. With its input delay of 350 ps, the worst path from ``rst_n`` in the lane has +126 to +140 ps, which is a setup of about 690 ps at the pin. Flat timing of both placed netlists (cells only, no wire parasitics, slow corner) gives +491 ps on the same path through ``u_lane0/rst_n``.

The first fix raised the lane's ``rst_n`` budget from 235 to 350 ps and cut its ``ctl_`` budget from 470 to 400 ps. It did not move the view's figure, since the view writer's setup does not follow the constraints' port delays (views written with all input delays at 0, or without output delays, gave the same figures), nor the clock-gate enables or the combinational paths from ``rst_n`` to ``ctl_task_done`` and ``ctl_task_reserved``.

============  ================  ================
Figure        Before (235 ps)   After (350 ps)
============  ================  ================
top WNS       -164.0 ps         -178.4 ps
top TNS       -790 ps           -1,102 ps
next worst    +41.8 ps          +87.2 ps
============  ================  ================

A scratch copy of the lane RTL (not committed) that registers ``rst_n`` once at the input and uses that copy everywhere inside the lane, the output qualification included, went through the same flow. Its view gives the reset pin a setup of 49 ps, and the lane itself closes at +48.5 ps.

==========================  =============  =====================
Lane                        As written     ``rst_n`` registered
==========================  =============  =====================
view setup at reset pin     1,188 ps       49 ps
lane WNS                    +24.6 ps       +48.5 ps
==========================  =============  =====================

Since repair sets these four ends apart as out of reach, it no longer buffers the reset net for speed, and the arrival at the lanes grew to 266 to 400 ps in the latest top run, with the core reset pin moved to the middle of the south edge. The arrival is therefore no figure of merit until the view is mended.

Still open: the lane's view at ``rst_n`` is about 500 ps more pessimistic than the lane's own timing, and flat timing with extracted parasitics is not yet run. Every other top end meets with at least +77 ps in the latest run.
