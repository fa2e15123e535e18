Release run of 1.1
==================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 2b7b481, with an empty ``build/``, the locked limits beside the checkout, an empty ``HOME``, a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``). It built all six configurations from committed files to GDS, one configuration at a time, then ran two streams side by side: the four released configurations' sign-offs, and the grade's two sign-offs followed by every own script of all three flavours (base, final, 1 GHz). Each sign-off ran with ``--record``. It ended with the reading of every hand-off SDC alone. It started at 00:01:29 UTC and ended at 04:14:32 UTC (253 minutes) with exit status 0. Commit 2b7b481 is release 1.1.

In the same clone, ``signoff run signoff/NAME.toml --release`` ran on the two grade configurations, each with its own ``--out``, once that configuration's sign-off in ``make signoff`` had ended: ``walker_lane_1g`` with ``-j 4`` from 01:18 to 02:04 UTC, and ``fiber_walker_1g`` with ``-j 6`` from 02:32 to 04:04 UTC.

Verdicts
--------

The clean run::

    SIGNOFF PASS walker_lane_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs of the grade::

    SIGNOFF PASS walker_lane_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fiber_walker_1g: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. The ``--record`` runs left ``runs/signoff.csv`` as it was (the clone's ``git status`` was clean after the run), so every recorded figure of the six configurations equals the one recorded before: runs C, T2, F and FT for the released configurations, GL and GT4 for the grade. The final DEFs of all six configurations, and the GDS of the grade's lane and top, equal the working build's byte for byte. The released lane's and top's GDS of the working build were merged before the merge wrote zero time stamps, and equal this run's record for record apart from those stamps.

Margins per clock and rail
--------------------------

Slacks are the worst of each capture clock in the sign-off's timing reports of the functional mode; the drop is the worst static drop of each rail over the supply. The 1 GHz configurations run ``clk_core`` and ``clk_noc`` at 1.000 ns and ``clk_cfg`` at 2.000 ns; the others at 1.176 ns and 2.352 ns.

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                         Base lane    Base top     Final lane   Final top    1 GHz lane   1 GHz top
=============================  ===========  ===========  ===========  ===========  ===========  ===========
setup at SS, ``clk_core``      +37.0 ps     +18.8 ps     +53.4 ps     +18.7 ps     +57.7 ps     +9.6 ps
setup at SS, ``clk_cfg``       --           +460.5 ps    --           +460.6 ps    --           +413.6 ps
setup at SS, ``clk_noc``       --           +85.6 ps     --           +85.6 ps     --           +95.4 ps
hold at FF, ``clk_core``       +9.5 ps      +16.4 ps     +13.4 ps     +16.3 ps     +11.8 ps     +16.6 ps
hold at FF, ``clk_cfg``        --           +15.3 ps     --           +15.3 ps     --           +18.5 ps
hold at FF, ``clk_noc``        --           +14.8 ps     --           +14.8 ps     --           +14.6 ps
hold at SS, worst clock        +37.9 ps     +44.9 ps     +36.9 ps     +45.0 ps     +33.9 ps     +43.4 ps
static drop, VDD               0.33%        1.67%        0.30%        1.67%        0.32%        1.83%
static drop, VSS               0.42%        1.63%        0.30%        1.64%        0.33%        1.79%
power in the workload run      26.97 mW     166.4 mW     27.08 mW     166.8 mW     29.65 mW     180.5 mW
steps per counted cycle        1.0          4.0          1.0          4.0          1.0          4.0
placed cells                   28,937       41,271       28,979       41,434       29,767       38,475
port skew, sign-off's figure   6.7 ps       10.4 ps      6.3 ps       10.4 ps      8.8 ps       17.2 ps
mutants, all and control       96.7%, 95%   96.7%, 100%  96.7%, 90%   96.7%, 95%   96.7%, 90%   96.7%, 95%
=============================  ===========  ===========  ===========  ===========  ===========  ===========

The lane limits are 1% of drop on each rail and the tops' 2%; the grade's top keeps 0.17 points of its 2% on VDD, its setup +9.6 ps at SS on ``clk_core``. The final top's mutation run catches 29 of 30 (release 1.0 read 93.3%): the test that commit b187ae6 added after release 1.0 catches ``intersect_core`` line 67 with ``active`` stuck at 1 in this run too.

The project's own scripts
-------------------------

The 1 GHz grade (``make handoff-figures`` and ``make scan-shift xcheck`` with the grade's settings)::

    pass  walker_lane utilization_pct 50.28% (4362 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 54)
    pass  walker_lane slvt_pct 12.90% (3839 of 29767 cells) (at most 32)
    pass  fiber_walker slvt_pct 5.48% (2109 of 38475 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +12.3 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +34.2 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +148.9 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +87.7 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +14.0 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +36.8 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 12.2 ps between 227.3 and 239.5 ps over 2008 port registers (at most 50)
    pass  walker_lane port_skew_ps/clk_core/FF 9.8 ps between 127.5 and 137.3 ps over 2008 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 3.8 ps between 361.4 and 365.2 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/SS 17.0 ps between 336.2 and 353.2 ps over 848 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/SS 22.4 ps between 263.2 and 285.6 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 3.1 ps between 207.8 and 210.8 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/FF 15.0 ps between 196.3 and 211.3 ps over 848 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/FF 24.6 ps between 163.1 and 187.7 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4608 scan flops
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

Mean insertion of ``clk_core`` at SS: 230.7 ps in the lane, 344.1 ps at the top over 25,615 registers; ``clk_cfg`` 363.0 ps, ``clk_noc`` 275.7 ps.

The base and final revisions gave every line of the own scripts' output that release 1.0's run records (``runs/release_run.rst``, 38 lines) again, unchanged, among them the base top's flat setup of +5.8 ps at SS and hold of +10.7 ps at FF, the final top's +5.8 ps and +14.1 ps, and ``clk_core``'s port skew at the tops of 45.7 ps (base) and 39.8 ps (final) of their 58.8 ps; the scan shift passed through every chain and the reset X check passed at both levels of both revisions. The self-tests failed as they have to: the lane's utilization against 40%, a netlist swapped to SLVT, a skew limit of 0.1% of the period, a clock report cut short, the flat slacks against +1,000 ps, a cut, a flipped and a lengthened chain, a top netlist with a chain cut, the reset X check with no reset and with an undriven ready input, and a copy of the lane's SDC with one port renamed.

Every hand-off SDC of the six configurations, functional and shift, read alone in a plain timer session (``make handoff-check``)::

    pass  walker_lane func: the SDC reads alone
    pass  walker_lane shift: the SDC reads alone
    pass  walker_lane_final func: the SDC reads alone
    pass  walker_lane_final shift: the SDC reads alone
    pass  walker_lane_1g func: the SDC reads alone
    pass  walker_lane_1g shift: the SDC reads alone
    pass  fiber_walker func: the SDC reads alone
    pass  fiber_walker shift: the SDC reads alone
    pass  fiber_walker_final func: the SDC reads alone
    pass  fiber_walker_final shift: the SDC reads alone
    pass  fiber_walker_1g func: the SDC reads alone
    pass  fiber_walker_1g shift: the SDC reads alone

Mutants that survive
--------------------

The draws are the sign-off command's own::

    base lane:    survivor 25 (all): gallop_search.sv:61: miss_halves stuck at 1
                  survivor 93 (control): gallop_search.sv:116: distance[1] inverted
    base top:     survivor 12 (all): tuple_merge.sv:134: rst_n stuck at 0 as the condition of the merge pointer's reset
    final lane:   survivors 27 and 94, the base lane's two, and
                  survivor 108 (control): intersect_core.sv:121: 'all_ready & leaf & ~emit_space' stuck at 1 (emit_stall)
    final top:    survivor 12, and
                  survivor 105 (control): level_sequencer.sv:195: u_lane0.u_sequencer.walk_union stuck at 0
    1 GHz lane:   survivors 27, 94 and 108, those of the final lane
    1 GHz top:    survivors 12 and 105, those of the final top

Their reasons are in the README's Status and in "Release run of 1.0".

Wall time
---------

===============================================================  ========
Stage                                                            Minutes
===============================================================  ========
base lane synthesis, placement, clock tree, routing, views       2.6
base top synthesis, placement, clock tree, routing, ECO, GDS     about 10
final lane build and views                                       3.5
base top's clock tree, routing and ECO again (see below)         10.3
final top ECO, views and GDS merge                               4.7
1 GHz sources, lane build and views                              2.9
1 GHz top build, GDS, and the 1 GHz lane's last view             14.2
all six layouts                                                  48.3
base lane sign-off                                               21.9
base top's final files and GDS again (see below)                 1.3
base top sign-off                                                81.3
final lane sign-off                                              20.6
final top sign-off                                               72.0
1 GHz lane sign-off (beside the base lane's)                     20.8
1 GHz top sign-off (beside the base top's)                       81.8
1 GHz flat timing, utilization, SLVT share, clocks               29.9
1 GHz shift simulation and reset X check                         1.2
base flat timing, utilization, SLVT share, clocks, self-tests    28.2
base shift simulation and reset X check, with self-tests         1.6
final flat timing, utilization, SLVT share, clocks               26.4
final shift simulation and reset X check                         0.7
hand-off views and the reading of each hand-off SDC alone        7.7
whole run                                                        253.0
===============================================================  ========

Times come from the files' dates in ``build/`` and the run's log; the shell's ``time`` gave 253 minutes of wall time and 2,182 minutes of user time. The release runs overlapped with the sign-offs of the base and final tops, so the tops' sign-offs took 72 to 82 minutes, against 65 alone. The whole run stayed under the five-hour aim for ``make signoff``.

A fault of the build that this run showed
-----------------------------------------

In this run the base top's back end was built twice: the clock tree, routing and ECO stages ran again in the first phase's second make (00:17 to 00:28 UTC), and its final files and GDS again when the released stream's make began the base top's sign-off (01:12 to 01:13 UTC). The cause is the rule that chose the lane's views for the top's back end by whether the routed lane's LEF existed when make read the files: in a first build it did not, so the stages' hashes recorded the placed lane's views, while the recipes, expanded later, read the routed ones. Each later make saw other inputs and redid the stages. The layouts are not changed by it: the redone DEF equals the first and the working build's. But the second rewrite of the base top's DEF fell in the same seconds in which the grade top's sign-off, in the other stream, read that DEF for its frozen checks (its copy was taken at 01:11:59, and the rewrite ended at 01:12:09); the sign-off's record of its inputs holds the DEF's hash, which equals the final file's, so the check read the whole file. Commit 4f08dd2, after the release, takes the routed lane's views always and lists them among the stages' inputs. A fresh clone of that commit with an empty ``build/`` ran ``make top-final`` once (04:07 to 04:20 UTC): it built the routed lane before the top's back end, and its base lane and base top DEFs and GDS equal this run's; a second ``make top-final`` ran no recipe (9 s). Release 1.1 holds the fault; its ``make signoff`` ends correct, and about 12 minutes longer than needed.

Not run
-------

Nothing of ``make signoff`` was left out. The hand-off views of all six configurations (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode) were written in this run, since ``make handoff-check`` reads them; ``make handoff``, run in the same clone after the release runs, found every view current and rebuilt nothing (29 s, exit 0). ``signoff run --release`` ran on the two grade configurations only; the released configurations had theirs in release 1.0, from the same files, and this run's sign-offs of them equal that record. The self-tests of the own scripts ran with the base revision only. The DRC deck judges the sign-off command's draw of windows (36 of the lane's 120, 198 of the top's 990), and the shift and reset simulations run with zero delay on RVT models with one seed and no capture mode, as the README lists. ``make signoff`` with commit 4f08dd2 has not been run whole.
