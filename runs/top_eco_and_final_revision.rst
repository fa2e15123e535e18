Top ECO and the final revision
==============================

These runs were made in the working build after the clean run of "Base revision, one clean sign-off run", one whole sign-off at a time per level, with the thread counts of that run. The base lane is the lane of that run (run C), rebuilt from the same files to the same DEF, with its GDS and sign-off report copied from it. The other layouts were built from the files of commit deba211 (run T2, the base top after its new ECO stage), 4bea7f1 (run F, the final lane) and 9645203 (run FT, the final top). Each run has ``--record``, so ``runs/signoff.csv`` holds the figures of C, T2, F and FT. None of them is a clean run: the next ``make signoff`` from a clean checkout has to repeat them.

Base top after the ECO stage (T2)
---------------------------------

The clean run's flat timing missed hold by 0.7 ps at FF on the task port (see that record). The top's new ECO stage pads every path under 15 ps of hold slack on extracted wires and places only its new buffers.

The stage added 2,722 buffers and resized 1,022 cells (0.4% of the top's cell area). The run ended::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ================  ================
Figure                                     Clean run (T)     After ECO (T2)
=========================================  ================  ================
setup slack at SS                          +19.4 ps          +18.8 ps
hold slack at FF                           +6.9 ps           +14.8 ps
flat hold at FF, with the lanes (a)        -0.7 ps           +10.7 ps
static drop, VDD and VSS                   1.67%, 1.63%      1.67%, 1.63%
power in the workload run                  166.4 mW          166.4 mW
placed cells of the top                    38,549            41,271
=========================================  ================  ================

The final lane (F)
------------------

The union patch (``eco/union/rtl.patch``) was taken through synthesis and through placement with repair at SS before routing, with scan flops, clock gates, derates and uncertainty in. The loop of compares, decision and head select came out well inside the 5% of the period that the plan asks at placement:

============================================  ==============  ==============
Figure                                        Base lane (C)   Final lane (F)
============================================  ==============  ==============
synthesized cells                             23,998          24,170 (+0.7%)
registers                                     4,540           4,608
placed, worst setup with repair at SS         +18.7 ps        +49.7 ps (window to ``head_index``)
placed cells after routing                    28,937          28,979
utilization as the plan defines it (a)        49.31%          49.60% (target 54%)
setup slack at SS                             +37.0 ps        +53.4 ps (window to ``head_index``)
hold slack at FF                              +9.5 ps         +13.4 ps
static drop, worst rail                       0.42%           0.30%
power in the workload run                     26.97 mW        27.08 mW
mutants, all and control                      96.7%, 95%      96.7%, 90%
============================================  ==============  ==============

Union mode came out at 0.7% more logic, not the 8% of the plan, because it reuses the head compares, windows and emitter of intersect mode. The figure stands as measured. The run ended::

    PASS  frozen       3 of 3 items passed
    PASS  bench        15 of 15 items passed
    SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Three mutants survive in the final lane. Two are the base lane's (the ``miss_halves`` term, which changes no output, and a galloping distance, which changes only the number of probes that the specification leaves free). The third sets the emitter stall term of ``intersect_core`` to 1. In intersect mode it fires only where a leaf match already waits on a full emitter, and in union mode only in a counted cycle whose live window is empty, which does not occur: a window behind an arriving run holds the core in uncounted cycles, and union heads move one entry a step while the window reads one a cycle. A sweep of 200 runs (8 union cases, seeds 1 to 25) gave the same results with and without it. The final lane's testbench was given a rule from the specification for ``ctl_lost_emit`` (a refused slot at the port in that cycle or the one before), which catches a lane with its lost-cycle causes swapped but not this mutant. That rule came after run F, whose bench ran without it; its own bench and mutants runs passed with the same figures.

The final top (FT)
------------------

The final top is the layout of T2 on the final lane's views. The final lane drives some of its outputs from a plain inverter where the base lane has a buffer, so on the final lane's views the top read 0.37 ns of slew at lane 2's ``tuple_data[160]``, ``[161]`` and ``[163]`` against 0.32 ns, and two ``task_root`` inputs of lane 2 passed their limit (electrical failed in a first run). The final top therefore has its own ECO stage: ``repair_design`` on the slews at the lane pins (27 buffers, 20 cells resized) and the same hold pass as the base (136 buffers). Its frozen check compares it with the base top's routed DEF and allows only sizes and buffers.

The stage added 163 buffers and resized 71 cells. The run ended SIGNOFF PASS with 30 checks passed::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Its setup slack is +18.7 ps at SS and its hold slack +14.8 ps at FF, its drop 1.67% with each lane at the final lane's 27.08 mW, its power 166.8 mW, and its workload runs at 4.0 steps per counted cycle with 1.0 in every lane, union tasks included. Its mutation run caught 28 of 30 (93.3%) and 19 of 20 in control logic. Besides the merge pointer's reset, which changes only the interleaving of lanes, two mutants inside the patched lane survive with no better test yet (the README gives a reading of each from the RTL, not confirmed by a run)::

    survivor 27 (all): .../revision_final/rtl/lane/intersect_core.sv:67: u_lane0.g_operand[0].u_window.active stuck at 1
        in 'm != k && active[m] && below[k][j][m]', in the logic of u_lane0.u_core.hit
    survivor 105 (control): .../revision_final/rtl/lane/level_sequencer.sv:195: u_lane0.u_sequencer.walk_union stuck at 0
        as the condition of 'walk_union ? walk_mask & ~fiber_empty : walk_mask', in the logic of u_lane0.u_sequencer.level_set

Margins
-------

Slacks per clock are the worst of each capture clock in the sign-off's timing reports, setup at SS and hold at FF in the functional mode, and the drop is per rail. Figures marked (a) are the project's own scripts on the same layouts.

==========================================  =================  =================  =================  =================
Figure                                      Base lane (C)      Base top (T2)      Final lane (F)     Final top (FT)
==========================================  =================  =================  =================  =================
setup at SS, ``clk_core``                   +37.0 ps           +18.8 ps           +53.4 ps           +18.7 ps
setup at SS, ``clk_cfg``                    --                 +460.5 ps          --                 +460.6 ps
setup at SS, ``clk_noc``                    --                 +85.6 ps           --                 +85.6 ps
hold at FF, ``clk_core``                    +9.5 ps            +16.4 ps           +13.4 ps           +16.3 ps
hold at FF, ``clk_cfg``                     --                 +15.3 ps           --                 +15.3 ps
hold at FF, ``clk_noc``                     --                 +14.8 ps           --                 +14.8 ps
static drop, VDD                            0.33%              1.67%              0.30%              1.67%
static drop, VSS                            0.42%              1.63%              0.30%              1.64%
flat setup at SS, with the lanes (a)        --                 +5.8 ps            --                 +5.8 ps
flat hold at FF, with the lanes (a)         --                 +10.7 ps           --                 +14.1 ps
port skew, ``clk_core`` at SS (a)           9.8 ps             45.7 ps            8.0 ps             39.8 ps
port skew, ``clk_noc`` at SS (a)            --                 13.4 ps            --                 13.4 ps
SLVT share of cells (a)                     6.79%              3.90%              6.69%              3.89%
==========================================  =================  =================  =================  =================

The NoC stage flops now stay in their fences from the scan swap on, so ``clk_noc``'s port skew fell from 47.9 ps (run G) to 13.4 ps of its 50 ps. ``clk_core``'s port skew at the top, 45.7 ps of 58.8, is now the closest to its limit. The flat setup of +5.8 ps lies on the path from the register interface into the core registers, as at the top alone.

Not run
-------

The release runs (``signoff run --release``) were run only on the lane of the clean run, which passed (29 passed). No release run was made on the final revision, and no clean run of the final revision or of the base top after its ECO stage.
