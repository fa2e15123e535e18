Release run of 1.0
==================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 1e03f41, with an empty ``build/``, the locked limits beside the checkout, no ``HOME``, and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``). It rebuilt all four configurations from committed files to GDS, signed each off with ``--record``, and ran every own script of both revisions: flat timing, utilization, SLVT share, port skew and insertion delay, the shift simulation through every chain, the reset X check, their self-tests on bad inputs, and the reading of every hand-off SDC alone. It started at 10:28 UTC and ended at 14:50 UTC with exit status 0. Commit 1e03f41 is release 1.0.

While it ran, ``signoff run signoff/NAME.toml --release -j 6`` (``-j 4`` for the final lane) ran on each configuration in the same clone, each with its own ``--out``, once that configuration's layout and sign-off report stood.

Verdicts
--------

The clean run::

    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs::

    SIGNOFF PASS walker_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fiber_walker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS walker_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fiber_walker_final: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. The ``--record`` runs left ``runs/signoff.csv`` as it was: every recorded figure of this run equals the one recorded from runs C, T2, F and FT.

The project's own scripts
-------------------------

Base revision (``make handoff-figures handoff-selftest``, ``make scan-shift xcheck scan-selftest xcheck-selftest``)::

    pass  walker_lane utilization_pct 49.31% (4277 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 50)
    pass  walker_lane slvt_pct 6.79% (1964 of 28937 cells) (at most 32)
    pass  fiber_walker slvt_pct 3.90% (1611 of 41271 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +5.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +38.1 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +188.2 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +87.9 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +10.7 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +41.9 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 9.8 ps between 221.4 and 231.2 ps over 1983 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 3.0 ps between 150.1 and 153.1 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 45.7 ps between 354.3 and 400.0 ps over 846 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 13.4 ps between 304.9 and 318.4 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4540 scan flops
    fiber_walker: scan shift passed, 18 chains, 26474 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

Final revision (the same targets on the final layouts)::

    pass  walker_lane utilization_pct 49.60% (4303 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 54)
    pass  walker_lane slvt_pct 6.69% (1939 of 28979 cells) (at most 32)
    pass  fiber_walker slvt_pct 3.89% (1611 of 41434 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +5.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +37.5 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +84.3 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +90.3 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +14.1 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +42.5 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 8.0 ps between 226.8 and 234.8 ps over 2008 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 3.0 ps between 150.1 and 153.1 ps over 102 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 39.8 ps between 360.1 and 400.0 ps over 846 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 13.4 ps between 305.0 and 318.4 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4608 scan flops
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

Every hand-off SDC of the four configurations, functional and shift, read alone in a plain timer session (``make handoff-check``)::

    pass  walker_lane func: the SDC reads alone
    pass  walker_lane shift: the SDC reads alone
    pass  walker_lane_final func: the SDC reads alone
    pass  walker_lane_final shift: the SDC reads alone
    pass  fiber_walker func: the SDC reads alone
    pass  fiber_walker shift: the SDC reads alone
    pass  fiber_walker_final func: the SDC reads alone
    pass  fiber_walker_final shift: the SDC reads alone

The self-tests run with the base revision, and each failed as it has to: the lane's utilization against 40%, a netlist swapped to SLVT, a skew limit of 0.1% of the period, a clock report cut short (``report incomplete``), the flat slacks against +1,000 ps, a cut and a flipped and a lengthened chain, a top netlist with a chain cut, the reset X check with no reset and with an undriven ready input, and a copy of the lane's SDC with one port renamed in ``make handoff-check``.

Figures
-------

Every sign-off figure of this run equals that of the last recorded run of the same configuration (runs C, T2, F and FT of "Top ECO and the final revision"), because the layouts were rebuilt from the same files at the same thread counts.

==========================================  =================  =================  =================  =================
Figure                                      Base lane          Base top           Final lane         Final top
==========================================  =================  =================  =================  =================
verdict, clean run and release run          PASS, PASS         PASS, PASS         PASS, PASS         PASS, PASS
setup at SS, ``clk_core``                   +37.0 ps           +18.8 ps           +53.4 ps           +18.7 ps
setup at SS, ``clk_cfg``                    --                 +460.5 ps          --                 +460.6 ps
setup at SS, ``clk_noc``                    --                 +85.6 ps           --                 +85.6 ps
hold at FF, ``clk_core``                    +9.5 ps            +16.4 ps           +13.4 ps           +16.3 ps
hold at FF, ``clk_cfg``                     --                 +15.3 ps           --                 +15.3 ps
hold at FF, ``clk_noc``                     --                 +14.8 ps           --                 +14.8 ps
static drop, VDD                            0.33%              1.67%              0.29%              1.67%
static drop, VSS                            0.42%              1.63%              0.30%              1.64%
power in the workload run                   26.97 mW           166.4 mW           27.08 mW           166.8 mW
steps per counted cycle, lane and block     1.0                1.0, 4.0           1.0                1.0, 4.0
placed cells                                28,937             41,271             28,979             41,434
utilization as the plan defines it (a)      49.31%             --                 49.60%             --
SLVT share of cells (a)                     6.79%              3.90%              6.69%              3.89%
flat setup at SS, with the lanes (a)        --                 +5.8 ps            --                 +5.8 ps
flat hold at FF, with the lanes (a)         --                 +10.7 ps           --                 +14.1 ps
port skew, ``clk_core`` at SS (a)           9.8 ps             45.7 ps            8.0 ps             39.8 ps
port skew, ``clk_noc`` at SS (a)            --                 13.4 ps            --                 13.4 ps
mutants, all and control                    96.7%, 95%         96.7%, 100%        96.7%, 90%         93.3%, 95%
==========================================  =================  =================  =================  =================

Figures marked (a) are the project's own scripts on the same layouts. Slacks per clock are the worst of each capture clock in the sign-off's timing reports, in the functional mode. The drop is the worst static drop of each rail over the supply. The margins that stay closest are the top's flat setup of +5.8 ps on the path from the register interface (``clk_cfg``) into the core registers, the base lane's hold of +9.5 ps at FF, the top's drop of 1.67% of its 2%, and ``clk_core``'s port skew at the top, 45.7 ps of its 58.8 ps.

Mutants that survive
--------------------

The mutation draws are the sign-off command's own, so they are those of runs C, T2, F and FT::

    base lane:   survivor 25 (all): gallop_search.sv:61: miss_halves stuck at 1
                 survivor 93 (control): gallop_search.sv:116: distance[1] inverted
    base top:    survivor 12 (all): tuple_merge.sv:134: rst_n stuck at 0 as the condition of the merge pointer's reset
    final lane:  survivors 27 and 94, the base lane's two, and
                 survivor 108 (control): intersect_core.sv:121: 'all_ready & leaf & ~emit_space' stuck at 1 (emit_stall)
    final top:   survivor 12, and
                 survivor 27 (all): intersect_core.sv:67: u_lane0.g_operand[0].u_window.active stuck at 1
                 survivor 105 (control): level_sequencer.sv:195: u_lane0.u_sequencer.walk_union stuck at 0

The reasons for the lane's two, the merge pointer's reset and the emitter stall term are in "Top ECO and the final revision": none of them changes an output that the specification or the interface fixes. Survivor 105 keeps an empty fiber in a union level's operand set, so the lane requests a run of one entry for it. The lane bench now fails such a run, and the hand-made copy of this mutant fails the final lane's bench in ``union_operands``, ``union_random`` and ``union_reset``, but the final lane's own draw does not hold it. At the top's ports it shows only as more memory reads (416 against 410 in the top's union cases), and the interface leaves the reads to the cache, so it survives the top's run with that reason.

Survivor 27 is a miss of the better test added before this run. The draw puts it at one compare only, in lane 0: entry 6 of operand 3's window against operand 0's head. The walks that leave operand 0 out in ``top_lanes`` use operands 1 and 2, and the hand-made copy, with the mutant at every compare, had been caught by them, so the copy did not stand for the draw. Commit b187ae6, after the release, adds three walks to ``top_lanes`` that reach every place of a dense operand's window with operand 0 left out, and the final top's mutation run on it (``--only bench,mutants``, in the working build) catches this mutant in run r3 with 29 of 30 caught (96.7%) and 19 of 20 in control logic. That run is not part of this record's sign-off.

Wall time
---------

===============================================================  ========
Stage                                                            Minutes
===============================================================  ========
base lane synthesis, placement, clock tree, routing, views       2.7
base lane sign-off                                               20.3
base top synthesis, placement, clock tree, routing, ECO, GDS     12.9
base top sign-off                                                64.7
base flat timing, utilization, SLVT share, clocks, self-tests    18.9
base shift simulation and reset X check, with self-tests         2.1
final sources, final lane build and views                        3.0
final lane sign-off                                              17.3
final top ECO, views and GDS merge                               4.6
final top sign-off                                               87.2
final flat timing, utilization, SLVT share, clocks               21.2
final shift simulation and reset X check                         0.9
hand-off views and the reading of each hand-off SDC alone        6.2
whole run                                                        262
===============================================================  ========

Times come from the files' dates in ``build/``. The release runs overlapped with it, and so did a run of the bench and mutants checks of both tops in another checkout (14:02 to 14:16), so the later sign-offs shared the machine's 15 cores, and the final top's sign-off took longer than the base top's for that reason. The release runs took about 23 minutes (base lane), 99 (base top), 51 (final lane, with four jobs) and 82 (final top).

Not run
-------

Nothing of ``make signoff`` was left out. The hand-off views of all four configurations (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode) were written in this run, since ``make handoff-check`` reads them. ``make handoff``, run in the same clone after the release runs, found every view current and rebuilt nothing (19 s, exit 0). The self-tests of the own scripts ran with the base revision only. The DRC deck judges the sign-off command's draw of windows (36 of the lane's 120, 198 of the top's 990), and the shift and reset simulations run with zero delay on RVT models with one seed and no capture mode, as the README lists.
