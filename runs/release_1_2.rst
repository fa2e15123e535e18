Release run of 1.2
==================

This record follows the release run of the hold-buffer and power recovery (record "Hold-buffer and power recovery"): the attempts that gave no release, the repair of the 1 GHz top's setup miss, and the run of commit 5124ef1. It says for each part whether it has ended.

The run
-------

``make signoff`` ran in a fresh clone of commit 5124ef1, with an empty ``build/``, the locked limits beside the checkout, an empty ``HOME``, a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``), on a machine of 15 cores and 47 GB. It started at 18:14:31 UTC and ended at 20:03:10 UTC with exit status 0 (108.6 minutes), in one uninterrupted run: all six layouts by 18:33, the recorded sign-offs, every own script of the grade, the base and the final revision, the hold count, and ``make handoff-check``.

Beside it, ``signoff run signoff/NAME.toml --release`` ran in the same clone on each configuration whose recorded sign-off had ended, each with its own ``--out``, the lanes with ``-j 4`` and the tops with ``-j 6``. A waiting script started each one only when at most one other sign-off was running, no other top's, and 16 GB were free, since in the run of commit 546a3e0 the kernel's out-of-memory killer had ended a top's sign-off that ran beside another top's and two lanes' release runs.

Earlier attempts, none of which gave a release:

- a clean run of commit ad98d7f rebuilt all six layouts, equal to run R2's byte for byte in their final DEFs, and passed the base and grade lanes' sign-offs; its machine was shut down, which ended it and emptied its build;
- commit 55191da ran each sign-off of ``make signoff`` with ``--record --release``; the sign-off command refused at the first one ("CI and releases compare figures with the record; write it in a run of your own"), and commit 546a3e0 went back to ``--record`` alone;
- a first clean run of commit 546a3e0 passed the base and grade lanes' recorded and release sign-offs; its machine was shut down too;
- a second clean run of commit 546a3e0 signed off five configurations, recorded and with ``--release``, but the 1 GHz top's recorded sign-off failed (below), after it had been killed once by the out-of-memory killer and started again by hand.

The 1 GHz top's setup miss and its repair
-----------------------------------------

The 1 GHz top of commit 546a3e0 failed its sign-off on setup at SS::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.002304 ns (at least 0), mem_rdata[16] to u_cache.u_refill.fill_data[16]$_DFF_P_/D; 4 of 18393 endpoints miss, by 0.007436 ns in all

The layout was built again from commit 546a3e0 in a working build (equal, byte for byte in its final DEF, to the one that failed), and the sign-off's timing group (``--only timing``) read the same -2.3 ps. The path runs from the port through four hold buffers, a port buffer and one more hold buffer, all RVT, into the fill data register. The layout's last stage, the threshold swap, times it at +5.4 ps on the same extracted wires, and so left it alone under its 5 ps margin. The data path and the capture clock differ by 2.1 and 3.1 ps between the two timers; the rest is the port budget's reference register. The constraints count the input delay from the register clocked nearest the mean arrival of ``clk_core``. The layout stage holds the slow and the fast corner in one session and picks one register for both (``u_cache.u_tags.g_line[18].tag_q[10]``, clocked at 383.2 ps at SS), while the sign-off times one corner at a time and picks its own (``u_registers.g_base[16].low0_q[3]``, 391.6 ps): the input's data arrives 8.4 ps later in the sign-off.

Commit 5124ef1 gives paths from input ports a setup margin of 15 ps in the swap stage (``flow/top/swap.tcl``), 10 ps above the 5 ps of the other paths. On the rebuilt layout the stage turned 52 RVT cells, all of them hold buffers, to LVT on 41 endpoints (against 10 on 10 before): 40 fill data registers behind ``mem_rdata`` and the refill's ID register behind ``mem_rid[0]``. It read +15.4 ps of setup with its hold unchanged at +15.6 ps. The sign-off's timing group on that layout read +8.5 ps of setup at SS and +14.2 ps of hold at FF, the hold as before. The other five configurations do not run this stage, and their layouts are unchanged.

The same path stays the top's worst into ``clk_core`` in the release run's sign-off (``timing/func/SS/setup.rpt``, the clock tree buffers left out of this excerpt); its first hold buffer is now LVT::

    Startpoint: mem_rdata[16] (input port clocked by clk_core)
    Endpoint: u_cache.u_refill.fill_data[16]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock clk_core (rise edge)
         1   11.2361    0.0514    0.0252    0.0252 ^ clk_core (in)
         5    2.9677    0.0485    0.0428    0.3914 ^ u_registers.g_base[16].g_byte[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                        0.0485    0.0002    0.3916 ^ u_registers.g_base[16].low0_q[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.6500    1.0416 v input external delay
         1   15.1354    0.0544    0.0296    1.0712 v mem_rdata[16] (in)
         1    0.5910    0.0115    0.0332    1.1044 v hold11961/Y (BUFx2_ASAP7_75t_L)
         1    0.6460    0.0109    0.0287    1.1331 v hold11962/Y (BUFx2_ASAP7_75t_R)
         1    0.6013    0.0107    0.0284    1.1615 v hold11963/Y (BUFx2_ASAP7_75t_R)
         1    0.5271    0.0149    0.0390    1.2004 v hold11964/Y (BUFx4_ASAP7_75t_R)
         1    0.7050    0.0112    0.0302    1.2306 v port_buffer_53/Y (BUFx2_ASAP7_75t_R)
         1    0.6687    0.0152    0.0394    1.2701 v hold14315/Y (BUFx4_ASAP7_75t_R)
                        0.0152    0.0001    1.2701 v u_cache.u_refill.fill_data[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            1.2701   data arrival time
                                  1.0000    1.0000   clock clk_core (rise edge)
         1   10.7040    0.0498    0.0217    1.0217 ^ clk_core (in)
                        0.0250    0.0016    1.3341 ^ u_cache.u_refill.fill_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0350    1.2991   clock uncertainty
                                  0.0000    1.2991   clock reconvergence pessimism
                                 -0.0205    1.2786   library setup time
                                            1.2786   data required time
                                            1.2786   data required time
                                           -1.2701   data arrival time
                                            0.0085   slack (MET)

Verdicts
--------

Recorded sign-offs of ``make signoff`` (ended, each with the time its report was written)::

    18:44 UTC  SIGNOFF PASS walker_lane_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    18:44 UTC  SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    19:15 UTC  SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    19:16 UTC  SIGNOFF PASS fiber_walker_1g: 30 passed; not applicable: antenna, rebuilt, faults, record
    19:25 UTC  SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    19:58 UTC  SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs::

    walker_lane         19:59 to 20:15 UTC   SIGNOFF PASS walker_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    walker_lane_1g      20:15 to 20:33 UTC   SIGNOFF PASS walker_lane_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    walker_lane_final   20:33 to 20:51 UTC   SIGNOFF PASS walker_lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    fiber_walker        19:17 to 19:59 UTC   SIGNOFF PASS fiber_walker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    fiber_walker_1g     20:01 to 20:46 UTC   SIGNOFF PASS fiber_walker_1g: 31 passed; not applicable: antenna, rebuilt, faults
    fiber_walker_final  20:46 to 21:29 UTC   SIGNOFF PASS fiber_walker_final: 31 passed; not applicable: antenna, rebuilt, faults

Each release run's ``record`` check compared its figures with the record of this run (15 items in a lane, 18 at a top) and passed.

``signoff/pending`` is empty. The recorded runs wrote the six configurations' figures into ``runs/signoff.csv``, which this commit holds. The five configurations other than the 1 GHz top gave again every figure that the record of the run of commit 546a3e0 held (margins per clock, drop, power, cells, area, port skew, mutants and the own scripts' lines), and the 1 GHz lane's and the 1 GHz top's final DEFs equal those of the working build of commit 5124ef1 byte for byte.

Own scripts
-----------

Every own script passed, and each self-test failed on its bad input as it must. The grade (1 GHz lane and top)::

    pass  walker_lane utilization_pct 48.48% (4206 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 54)
    pass  walker_lane slvt_pct 9.52% (2639 of 27719 cells) (at most 32)
    pass  fiber_walker slvt_pct 4.42% (1462 of 33061 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +24.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +38.4 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +115.7 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +91.1 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +15.3 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +42.1 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 11.0 ps between 226.2 and 237.2 ps over 2011 port registers (at most 50)
    pass  walker_lane port_skew_ps/clk_core/FF 8.6 ps between 127.7 and 136.3 ps over 2011 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 3.4 ps between 349.9 and 353.4 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/SS 36.9 ps between 333.8 and 370.7 ps over 852 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/SS 14.3 ps between 266.7 and 281.0 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 5.0 ps between 203.2 and 208.3 ps over 102 port registers (at most 100)
    pass  fiber_walker port_skew_ps/clk_core/FF 35.1 ps between 187.4 and 222.4 ps over 852 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_noc/FF 16.2 ps between 164.6 and 180.8 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4608 scan flops
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

The base revision::

    pass  walker_lane utilization_pct 47.74% (4142 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 50)
    pass  walker_lane slvt_pct 7.34% (1984 of 27040 cells) (at most 32)
    pass  fiber_walker slvt_pct 1.76% (589 of 33510 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +48.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +45.5 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +144.5 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +102.7 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +16.8 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +39.2 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 14.6 ps between 222.4 and 237.0 ps over 1988 port registers (at most 58.8)
    pass  walker_lane port_skew_ps/clk_core/FF 13.5 ps between 123.4 and 136.9 ps over 1988 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 1.1 ps between 387.7 and 388.8 ps over 103 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 40.3 ps between 354.2 and 394.5 ps over 850 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 17.4 ps between 303.7 and 321.1 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 3.5 ps between 220.3 and 223.8 ps over 103 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/FF 32.6 ps between 201.6 and 234.1 ps over 850 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/FF 15.3 ps between 189.1 and 204.4 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4540 scan flops
    fiber_walker: scan shift passed, 18 chains, 26474 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

The final revision::

    pass  walker_lane utilization_pct 48.39% (4198 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 54)
    pass  walker_lane slvt_pct 4.04% (1100 of 27233 cells) (at most 32)
    pass  fiber_walker slvt_pct 1.82% (610 of 33588 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +22.6 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +40.9 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +149.0 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_crossing_ps/SS +102.6 ps on the worst path through a lane pin (at least 0)
    pass  fiber_walker hold_slack_ps/FF +14.9 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +37.6 ps on the worst path through a lane pin (at least 0)
    pass  walker_lane port_skew_ps/clk_core/SS 12.6 ps between 228.3 and 240.9 ps over 2012 port registers (at most 58.8)
    pass  walker_lane port_skew_ps/clk_core/FF 12.0 ps between 127.3 and 139.3 ps over 2012 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_cfg/SS 1.1 ps between 387.7 and 388.9 ps over 103 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/SS 40.4 ps between 354.2 and 394.6 ps over 850 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/SS 17.4 ps between 303.7 and 321.1 ps over 1026 port registers (at most 50)
    pass  fiber_walker port_skew_ps/clk_cfg/FF 3.5 ps between 220.4 and 223.8 ps over 103 port registers (at most 117.6)
    pass  fiber_walker port_skew_ps/clk_core/FF 32.6 ps between 201.6 and 234.2 ps over 850 port registers (at most 58.8)
    pass  fiber_walker port_skew_ps/clk_noc/FF 15.4 ps between 189.1 and 204.4 ps over 1026 port registers (at most 50)
    walker_lane: scan shift passed, 4 chains, 4608 scan flops
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

The self-tests failed as they have to: the lane's utilization against 40%, a netlist swapped to SLVT, a skew limit of 0.1% of the period, a clock report cut short, the flat slacks against +1,000 ps, a lane scan input not fed from its port, a cut, a flipped and a lengthened chain, a top netlist with a chain cut, the reset X check with no reset and with an undriven ready input, a copy of the lane's SDC with one port renamed, and the hold count on missing parasitics (``no parasitics at``) and on the lane's database counted as a top (``has no group``). Every hand-off SDC of the six configurations, functional and shift, read alone in a plain timer session (``make handoff-check``, 12 lines ``pass ... the SDC reads alone``).

Insertion delay per clock
-------------------------

The mean and latest arrival at the registers, from the hand-off figures of this run (``info ... insertion_ps`` lines), in ps:

====================  ===================  ===================  ===================
Clock and corner      Base                 Final revision       1 GHz grade
====================  ===================  ===================  ===================
lane ``clk_core`` SS  227.4, latest 255.5  232.9, latest 261.8  230.8, latest 261.4
lane ``clk_core`` FF  128.5, latest 146.7  131.5, latest 151.3  130.6, latest 150.0
top ``clk_core`` SS   368.6, latest 426.7  372.4, latest 426.8  346.0, latest 399.7
top ``clk_core`` FF   215.2, latest 249.1  217.3, latest 249.7  203.8, latest 239.0
top ``clk_cfg`` SS    388.2, latest 415.0  388.3, latest 415.0  351.4, latest 376.4
top ``clk_cfg`` FF    221.6, latest 237.1  221.6, latest 237.1  204.9, latest 221.2
top ``clk_noc`` SS    313.6, latest 343.0  313.6, latest 343.1  272.6, latest 300.9
top ``clk_noc`` FF    195.9, latest 217.8  196.0, latest 217.8  172.9, latest 193.1
====================  ===================  ===================  ===================

In releases 1.0 and 1.1 the latest ``clk_cfg`` arrival at the 850 MHz tops' registers was 172.5 ps at SS and 95.2 ps at FF; in release 1.2 it is 415.0 and 237.1 ps (finding H3, the integration notes). Release 1.1's mean arrival of ``clk_core`` at SS was 230.7 ps in the 1 GHz lane and 344.1 ps at the 1 GHz top, over 25,615 registers (record "Release run of 1.1").

Margins per clock
-----------------

Slacks are the worst path of each capture clock in the sign-off's timing reports of the functional mode (this run); release 1.1's figures are those of its release run. The drop is the sign-off's figure, the worst static drop over both rails. The 1 GHz configurations run ``clk_core`` and ``clk_noc`` at 1.000 ns and ``clk_cfg`` at 2.000 ns; the others at 1.176 ns and 2.352 ns.

=============================  ================  =================  ================  =================  ================  =================
Figure, 1.1 and 1.2            Base lane         Base top           Final lane        Final top          1 GHz lane        1 GHz top
=============================  ================  =================  ================  =================  ================  =================
setup at SS, ``clk_core``      +37.0, +53.9 ps   +18.8, +108.6 ps   +53.4, +33.2 ps   +18.7, +108.5 ps   +57.7, +40.8 ps   +9.6, +8.5 ps
setup at SS, ``clk_cfg``       --                +460.5, +539.8 ps  --                +460.6, +539.8 ps  --                +413.6, +330.6 ps
setup at SS, ``clk_noc``       --                +85.6, +74.8 ps    --                +85.6, +71.7 ps    --                +95.4, +85.6 ps
hold at FF, ``clk_core``       +9.5, +15.7 ps    +16.4, +19.1 ps    +13.4, +13.6 ps   +16.3, +19.1 ps    +11.8, +11.5 ps   +16.6, +14.2 ps
hold at FF, ``clk_cfg``        --                +15.3, +18.6 ps    --                +15.3, +18.6 ps    --                +18.5, +19.3 ps
hold at FF, ``clk_noc``        --                +14.8, +16.1 ps    --                +14.8, +16.0 ps    --                +14.6, +17.1 ps
hold at SS, worst clock        +37.9, +43.4 ps   +44.9, +52.6 ps    +36.9, +40.2 ps   +45.0, +52.9 ps    +33.9, +32.2 ps   +43.4, +45.9 ps
static drop, worse rail        0.42%, 0.42%      1.67%, 1.67%       0.30%, 0.30%      1.67%, 1.67%       0.33%, 0.33%      1.83%, 1.83%
power in the workload run      26.97, 26.97 mW   166.4, 166.5 mW    27.08, 27.09 mW   166.8, 167.0 mW    29.65, 29.62 mW   180.5, 180.5 mW
placed cells                   28,937, 27,040    41,271, 33,510     28,979, 27,233    41,434, 33,588     29,767, 27,719    38,475, 33,061
standard-cell area             4,277, 4,142 um2  6,257, 5,620 um2   4,303, 4,198 um2  6,270, 5,626 um2   4,362, 4,206 um2  5,978, 5,521 um2
port skew, sign-off's figure   6.7, 9.2 ps       10.4, 23.0 ps      6.3, 8.5 ps       10.4, 23.0 ps      8.8, 6.9 ps       17.2, 15.3 ps
mutants, all and control       96.7%, 95% both   96.7%, 100% both   96.7%, 90% both   96.7%, 95% both    96.7%, 90% both   96.7%, 95% both
=============================  ================  =================  ================  =================  ================  =================

Setup and hold stay positive in every configuration. The base block places 141,670 cells (33,510 and four lanes of 27,040) against 157,019 in release 1.1 and the plan's 120,000. The base top's sign-off counts 115,854 logic cells over all levels.

The tops' port skew rose from 10.4 to 23.0 ps: the figure now takes ``clk_cfg``'s port registers at about ``clk_core``'s arrival, since ``clk_cfg`` is balanced against ``clk_core`` (finding H3). It passes the sign-off's limit.

Setup that fell by more than 10 ps
----------------------------------

- Final lane, ``clk_core`` at SS, +53.4 to +33.2 ps (20.2 ps). The worst path runs from the sequencer's ``u_sequencer.fiber_begin[64]`` through the comparison chain into ``u_sequencer.fiber_end[94]``: of its 42 cells, 20 are LVT, 21 RVT and 1 SLVT. The flow's threshold recovery moved cells with 40 ps of setup slack at the clock tree stage up one threshold, and routing took the rest, as the recovery record gives for run R2 (+22.2 ps in the layout tool's figure).
- 1 GHz lane, ``clk_core`` at SS, +57.7 to +40.8 ps (16.9 ps). The worst path runs from ``u_sequencer.fiber_begin[2]`` into ``u_sequencer.fiber_empty[0]``, launched behind the sequencer's data clock gate: of its 34 cells, 24 are LVT and 10 RVT, none SLVT. The cause is the same threshold recovery.
- Base and final tops, ``clk_noc`` at SS, +85.6 to +74.8 ps and to +71.7 ps (10.8 and 13.9 ps), while each top's worst ``clk_core`` setup rose (+18.8 to +108.6 ps, +18.7 to +108.5 ps). The worst ``clk_noc`` path runs from the input port ``noc_in_data[173]`` into ``u_noc_stage0.data_q[173]``, through two RVT buffers of the repair and a hold buffer (``hold4871``, 62.9 ps at SS) that the zero minimum outside delay at the block inputs calls for; the NoC input ports are one of the groups that stay (record "Hold-buffer and power recovery").
- 1 GHz top, ``clk_cfg`` at SS, +413.6 to +330.6 ps (83.0 ps). The worst path into a ``clk_cfg`` register is now a crossing from ``clk_core``: the core reset synchronizer's second stage (``u_reset_core.stage2_n``, clocked at 393.4 ps) through the reset's slew buffers and two gates into ``u_cfg.aw_refused_q``, captured by the ``clk_cfg`` edge 1.000 ns after the launch at 332.6 ps, with 515 ps of data path. Release 1.1's timing report of this group was not kept, so its worst path was not compared with this one. The path keeps a third of its clock period.

Hold buffers, before and after
------------------------------

The hold count (``make hold-count``) of this run's routed databases with the finish stage's parasitics, against release 1.1's count (record "Hold-buffer and power recovery"). Every figure of this run's count equals that of run R2, the working build of that record.

========================================  ============  ============  ============  =============  =============  ============
Group, routed database, 1.1 and 1.2       Base lane     Final lane    1 GHz lane    Base top       Final top      1 GHz top
========================================  ============  ============  ============  =============  =============  ============
scan inputs                               1,578, 11     1,597, 11     1,838, 21     5,829, 184     5,934, 185     5,996, 187
``clk_cfg`` registers into ``clk_core``   --            --            --            1,317, 67      1,317, 67      52, 102
block inputs into registers               599, 511      507, 488      589, 600      1,832, 1,581   1,835, 1,586   1,776, 1,867
registers into SRAM or cache-bank inputs  733, 428      715, 426      897, 618      1,796, 1,467   1,800, 1,474   730, 433
lane outputs into top registers           --            --            --            1,172, 425     1,192, 428     688, 270
other paths                               5, 3          0, 0          1, 2          730, 806       734, 826       384, 803
all hold buffers                          2,915, 953    2,819, 925    3,325, 1,241  12,676, 4,530  12,812, 4,566  9,626, 3,662
scan group, 1.2 against 1.1               0.7%          0.7%          1.1%          3.2%           3.1%           3.1%
leakage at SS                             197.9, 195.3  201.3, 141.9  357.9, 269.4  236.5, 153.9   236.5, 154.8   251.4, 192.6
leakage at TT                             25.7, 25.6    26.1, 17.0    51.5, 37.2    28.7, 16.0     28.8, 16.1     31.2, 22.7
========================================  ============  ============  ============  =============  =============  ============

Leakage is in uW, of each level's own standard cells (``scripts/leakage.tcl``). After the clock tree stage this run holds 893, 892 and 1,083 hold buffers in the base, final and 1 GHz lanes, and 2,344 and 1,740 in the base and 1 GHz tops, with 7, 8, 20, 19 and 33 on scan inputs. The scan group meets its aim of under 10% of release 1.1's count at every level. The groups that stay are named with their causes in the recovery record, section "Groups that stay".

Clock cost of the grade's read-port registers
---------------------------------------------

``make clock-cost`` on this run's sign-offs: the read port's 256 fill data registers cost 0.185 mW of clock power in the final top at 850 MHz (0.118 mW in the registers, 0.067 mW of the tree above them), about 0.22 mW scaled to 1 GHz, and 0.525 mW in the 1 GHz top (0.327 mW and 0.198 mW), so the free clock costs about 0.31 mW, 0.17% of the grade's 180.5 mW (release 1.1: 0.178, 0.531 and about 0.32 mW).

Not run or not ended
--------------------

Every part of the run has ended. Nothing of the run was skipped. The layout tool's figures of the working build (run R2) are not the sign-off's; the DRC deck judges a draw of windows, as in every release.
