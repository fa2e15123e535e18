Top, scan enable timed against every clock
==========================================

The first top placement missed by 1,263 ps with a TNS of -6.3 us. Every failing end was a scan enable pin, for example::

    Startpoint: scan_en (input port clocked by clk_noc)
    Endpoint: u_cfg.bvalid_q/SE (clocked by clk_cfg)
    u_cfg.bvalid_q/SE   required 126873.05   arrival 127552.08   slack -679.02

``scan_en`` and ``test_mode`` had input delays against all three clocks, and the layout leaves ``scan_en`` free so that shift paths get hold repair. The timer then timed ``clk_noc`` launches into ``clk_core`` and ``clk_cfg`` registers, two clocks with no common period within reach, and repair spent its effort on them.

Fix: both pins now carry one input delay, against ``clk_core`` (30% of its period), because they are static in every mode that is signed off. The layout also makes the paths from ``scan_en`` to the scan enables false, while the paths through the scan inputs stay timed. The repair stage checks for unconstrained ends with ``scan_en`` back under case analysis, as sign-off reads it.

==========  =============  ============
Figure      Before         After
==========  =============  ============
WNS         -1,263 ps      -164 ps
TNS         -6,298,054 ps  -790 ps
hold WNS    +5.1 ps        +5.1 ps
==========  =============  ============

After the fix the only failing ends were the four lanes' ``rst_n`` pins (see the record of the lane reset view).
