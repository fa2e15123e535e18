Release run of 1.3
==================

Release 1.3 mends ``STATUS.BUSY``, which read 0 for one core cycle after each hand-off of a task to a lane. This record gives the change, the bench's new run, the two clean runs that stopped (commits 9c0d7eb and 93a0bf1) with the layout changes that followed them, and the run of commit cc935c8 with its verdicts and figures. It says for each part whether it has ended.

The change
----------

The core registers form BUSY from dispatch's own flag, the merge's and the lanes' walk counts, and they see the walk counts through dispatch's registered copy, one edge after a lane counts a task that it has taken. Dispatch's flag fell at the edge of the hand-off, so for one cycle the task was in no term. Commit 9c0d7eb keeps dispatch's flag high through its two settle cycles after a hand-off (``rtl/top/task_dispatch.sv``). BUSY is the only status that combines dispatch's own flag with its copy of the lanes' figures. The lanes' RTL does not change; the three tops' RTL changes in that one term, and the final revision's and the grade's patches apply to it unchanged.

The top testbench's run ``+test=busy`` sends three reserved tasks with the hand-off of the last swept against the end of another lane's task and a STATUS read swept across it. On the RTL before the change it failed::

    fail run/test=busy: BENCH FAIL 2741.944 ns busy: STATUS reads 00000000 (response 00) with a task held in every cycle from 2321 to 2329, tasks taken at -1 2315 2323 and done at -1 2324 2332

With the change it passes (``busy: 146 reads judged, 300 rounds with the third task taken before the second ended``). The sign-off allows a bench twelve runs, and the top benches held twelve, so the second run of cases gave its place to ``+test=busy`` and its cases moved to tests that take any case in place of their default (the specification, "Test plan"). On the new runs the base top's coverage stayed at 100% of lines and 99.75% of branches, and the base and final tops' mutants at 29 of 30 each, with the survivors of release 1.2. A first set that moved the final revision's union workload into ``+test=r7`` left a new survivor, the lookahead window's fill bypass stuck at 0 in lane 1, which only ``+test=r7`` on the ``workload`` case catches (lane 1 below its floor of 1.0); the set that landed keeps ``workload`` there and runs ``union_workload`` as the final revision's ``+test=workload``.

The clean runs that stopped
---------------------------

``make signoff`` ran in a fresh clone of commit 9c0d7eb, with an empty ``build/`` and a bare environment, from 04:07 UTC. The base and 1 GHz lanes' recorded sign-offs passed. The 1 GHz top's failed its frozen check::

    FAIL  frozen       1 of 3 items passed, 274 s
            fail pins: 1933 changes: cfg_araddr[10] (was M5 293.856 0.0 293.88 0.084, is M5 290.016 0.0 290.04 0.084), ...
            fail pin_order: 1891 changes: ...

The base top's pin stage placed its pins by constraints, and on the changed netlist the placer moved 1,933 of them, while the grade's top reads the committed pin file, which holds the released pins. The run was ended there, at about 05:06 UTC. Commit 93a0bf1 makes every top read the pin file, so the base top keeps the released pins shape for shape and a change of the top's netlist moves none of them.

``make signoff`` of commit 93a0bf1 ran the same way from 05:08 UTC. The three tops' pin stages read the pin file (the base top's pins equal it line for line), the 1 GHz top's frozen check passed, and the base and 1 GHz lanes' recorded sign-offs passed again. The base top's failed its electrical check::

    FAIL  electrical   11 of 13 items passed, 370 s
            fail slew/func/SS: 2 pins over; worst _32166_/Y 0.332 ns (at most 0.32), _32156_/Y 0.3258 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _32166_/Y 0.332 ns (at most 0.32), _32156_/Y 0.3258 ns (at most 0.32)

Both cells are BUFx2 that drive the constant outputs ``mem_arburst[0]`` and ``mem_arlen[1]`` from a tie net. A tie net carries no transition in the timer, so no repair saw these wires, and on the new placement the two buffers stood far from their pins on the north edge. The 1 GHz top's last stage already gives such ports tie cells of their own. The run was ended at about 06:07 UTC. Commit cc935c8 moves that step into its own script, sourced unchanged by the grade's stage, and sources it in the base top's ECO stage, which the final revision's top inherits. On that run's layouts, rebuilt by make from commit cc935c8, the base top's ECO stage gave 22 constant outputs a tie cell of their own (22 in the grade's stage as well), the 1 GHz top's final DEF came out equal byte for byte to the one before, and the sign-off's electrical and slack groups on the base top passed (``--only electrical,slack``, setup +81.1 ps at SS, hold +13.9 ps at FF).

The run
-------

``make signoff`` ran in a fresh clone of commit cc935c8, with an empty ``build/``, the locked limits beside the checkout, an empty ``HOME``, a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``), on a machine of 15 cores and 47 GB. It started at 06:07:52 UTC and ended at 08:03:20 UTC with exit status 0 (115.5 minutes), in one uninterrupted run: all six layouts by about 06:31, the recorded sign-offs, every own script of the grade, the base and the final revision, the hold count, and ``make handoff-check``. Each level's clock tree, routing and ECO stages ran once, so the build fault of release 1.1, which commit 4f08dd2 mended, did not recur.

Beside it, ``signoff run signoff/NAME.toml --release`` ran in the same clone on each configuration whose recorded sign-off had ended, each with its own ``--out``, the lanes with ``-j 4`` and the tops with ``-j 6``, started by a waiting script that lets at most two tops' sign-offs run at once and starts a top's only with no lane's release run beside it. A first release run of the base top, started at 07:17 UTC beside the base and 1 GHz lanes' release runs, the final revision's recorded sign-offs and the own scripts, was ended by the kernel's out-of-memory killer at about 07:30 UTC (12.8 GB resident); it was started again at 07:44 UTC with no lane's run beside it. A first release run of the base lane, started at 06:38 UTC beside the two tops' recorded sign-offs with 6 GB of memory left, was ended at 06:51 UTC to keep them from the same killer, and started again at 07:14 UTC.

Verdicts
--------

Recorded sign-offs of ``make signoff``::

    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS walker_lane_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fiber_walker_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs::

    walker_lane         07:14 to 07:34 UTC   SIGNOFF PASS walker_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    walker_lane_1g      07:25 to 07:43 UTC   SIGNOFF PASS walker_lane_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fiber_walker        07:44 to 08:20 UTC   SIGNOFF PASS fiber_walker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    fiber_walker_1g     07:58 to 08:32 UTC   SIGNOFF PASS fiber_walker_1g: 31 passed; not applicable: antenna, rebuilt, faults
    walker_lane_final   08:33 to 08:46 UTC   SIGNOFF PASS walker_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fiber_walker_final  08:21 to 08:54 UTC   SIGNOFF PASS fiber_walker_final: 31 passed; not applicable: antenna, rebuilt, faults

Each release run's ``record`` check compared its figures with the record of this run (15 items in a lane, 18 at a top) and passed.

``signoff/pending`` is empty. The recorded runs wrote the six configurations' figures into ``runs/signoff.csv``, which the commits of this record hold. The three lanes gave every figure of release 1.2 again (setup, hold, drop, power, cells, area, port skew, mutants, hold buffers and leakage). The final revision's and the grade's throughput and power figures now come from ``+test=workload +case=union_workload``, the union workload (36,675 cycles against the base workload's 13,392), at 4.0 steps per cycle and 1.0 on every lane as before.

Own scripts
-----------

Every own script passed, and each self-test failed on its bad input as it must. The lanes' lines equal release 1.2's (record "Release run of 1.2"). The tops' lines, the grade::

    pass  fiber_walker slvt_pct 4.08% (1332 of 32668 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +21.7 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +38.4 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +130.4 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +84.3 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +15.3 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +40.1 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 4.8 ps between 388.6 and 393.4 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/SS 33.6 ps between 356.9 and 390.5 ps over 851 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/SS 24.5 ps between 299.7 and 324.2 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 3.3 ps between 224.2 and 227.5 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/FF 25.2 ps between 207.3 and 232.5 ps over 851 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/FF 27.0 ps between 189.4 and 216.4 ps over 1026 port registers (at most 50)
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

The base revision::

    pass  fiber_walker slvt_pct 1.23% (411 of 33296 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +48.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +45.5 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +172.1 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +90.1 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +15.6 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +33.5 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 6.1 ps between 373.9 and 379.9 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 31.9 ps between 346.1 and 378.1 ps over 851 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 23.0 ps between 267.8 and 290.8 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 5.7 ps between 219.7 and 225.4 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/FF 23.8 ps between 199.6 and 223.3 ps over 851 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/FF 23.5 ps between 171.7 and 195.2 ps over 1026 port registers (at most 50)
    fiber_walker: scan shift passed, 18 chains, 26474 scan flops
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

The final revision::

    pass  fiber_walker slvt_pct 1.24% (415 of 33393 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +22.6 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +40.9 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +155.9 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +91.8 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +14.9 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +42.3 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 6.1 ps between 373.9 and 379.9 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 27.6 ps between 350.5 and 378.1 ps over 851 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 23.2 ps between 267.9 and 291.1 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 5.7 ps between 219.7 and 225.4 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/FF 23.8 ps between 199.6 and 223.4 ps over 851 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/FF 23.7 ps between 171.7 and 195.4 ps over 1026 port registers (at most 50)
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops

Every hand-off SDC of the six configurations, functional and shift, read alone in a plain timer session (``make handoff-check``, 12 lines ``pass ... the SDC reads alone``).

Margins per clock
-----------------

Slacks are the worst path of each capture clock in the sign-off's timing reports of the functional mode (this run against release 1.2's). The lanes' figures equal release 1.2's: +53.9, +33.2 and +40.8 ps of setup at SS and +15.7, +13.6 and +11.5 ps of hold at FF in the base, final and 1 GHz lanes.

=============================  =================  =================  =================
Figure, 1.2 and 1.3            Base top           Final top          1 GHz top
=============================  =================  =================  =================
setup at SS, ``clk_core``      +108.6, +86.3 ps   +108.5, +85.4 ps   +8.5, +13.7 ps
setup at SS, ``clk_cfg``       +539.8, +639.2 ps  +539.8, +639.2 ps  +330.6, +396.6 ps
setup at SS, ``clk_noc``       +74.8, +81.1 ps    +71.7, +80.8 ps    +85.6, +75.7 ps
hold at FF, ``clk_core``       +19.1, +19.1 ps    +19.1, +19.1 ps    +14.2, +19.3 ps
hold at FF, ``clk_cfg``        +18.6, +19.3 ps    +18.6, +19.6 ps    +19.3, +19.9 ps
hold at FF, ``clk_noc``        +16.1, +13.9 ps    +16.0, +14.6 ps    +17.1, +16.2 ps
hold at SS, worst clock        +52.6, +43.4 ps    +52.9, +43.4 ps    +45.9, +53.0 ps
static drop, worse rail        1.67%, 1.67%       1.67%, 1.67%       1.83%, 1.83%
power in the workload run      166.5, 166.4 mW    167.0, 166.0 mW    180.5, 179.6 mW
placed cells                   33,510, 33,296     33,588, 33,393     33,061, 32,668
standard-cell area             5,620, 5,619 um2   5,626, 5,626 um2   5,521, 5,510 um2
port skew, sign-off's figure   23.0, 16.8 ps      23.0, 17.0 ps      15.3, 13.9 ps
mutants, all and control       96.7%, 100% both   96.7%, 95% both    96.7%, 95% both
hold buffers, routed           4,530, 4,479       4,566, 4,532       3,662, 3,476
hold buffers on scan inputs    184, 297           185, 305           187, 217
leakage at SS, own cells       153.9, 139.7 uW    154.8, 140.1 uW    192.6, 189.8 uW
=============================  =================  =================  =================

Setup and hold stay positive in every configuration. The power of the final and 1 GHz tops is that of the union workload in 1.3 and of the base workload in 1.2. The base top's ``clk_core`` setup fell by 22.3 ps and the final top's by 23.1 ps, both well clear of zero, while the worst clock of each is now ``clk_noc`` again; the tops' ``clk_noc`` hold at FF fell by 2.2 and 1.4 ps. The hold buffers on scan inputs rose from 184 to 297 in the base top; every other group and the total fell. The hold count's groups, leakage and the clock-tree stage's counts stand in ``build/hold_count`` of the run, as the hold count writes them.

Insertion delay per clock
-------------------------

The mean and latest arrival at the registers of the tops, from the hand-off figures of this run (``info ... insertion_ps`` lines), in ps; the lanes' equal release 1.2's:

====================  ===================  ===================  ===================
Clock and corner      Base                 Final revision       1 GHz grade
====================  ===================  ===================  ===================
top ``clk_core`` SS   356.0, latest 405.9  359.8, latest 406.0  369.7, latest 423.7
top ``clk_core`` FF   208.8, latest 239.6  210.9, latest 243.8  218.8, latest 252.9
top ``clk_cfg`` SS    377.3, latest 404.4  377.3, latest 404.4  390.5, latest 420.3
top ``clk_cfg`` FF    222.3, latest 239.2  222.3, latest 239.2  225.8, latest 242.1
top ``clk_noc`` SS    277.3, latest 311.4  277.5, latest 311.7  312.7, latest 347.7
top ``clk_noc`` FF    181.8, latest 208.4  181.9, latest 208.6  202.9, latest 231.4
====================  ===================  ===================  ===================

The base top's ``clk_core`` figures count 25,343 registers and the final top's 25,615, as the hand-off figures report them.

Not run or not ended
--------------------

Every part of the run has ended. The first release runs of the base lane and the base top were ended, as above, and run again in full. The probes on the stopped runs' layouts (``--only`` groups) are partial sign-offs, not releases. The DRC deck judges a draw of windows, as in every release.
