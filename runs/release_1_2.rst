Release run of 1.2
==================

This record follows the release run of the hold-buffer and power recovery (record "Hold-buffer and power recovery"). It is written while the run is still going, and says for each part whether it has ended.

The run
-------

``make signoff`` ran in a fresh clone of commit 546a3e0, with an empty ``build/``, the locked limits beside the checkout, an empty ``HOME``, a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``), on a machine of 15 cores and 47 GB. It started at 11:38:35 UTC. Beside it, ``signoff run signoff/NAME.toml --release`` ran in the same clone on each configuration whose recorded sign-off had ended, each with its own ``--out``: the lanes with ``-j 4``, the tops with ``-j 6``.

Earlier attempts, none of which gave a release:

- a clean run of commit ad98d7f rebuilt all six layouts, equal to run R2's byte for byte in their final DEFs, and passed the base and grade lanes' sign-offs; its machine was shut down, which ended it and emptied its build;
- commit 55191da ran each sign-off of ``make signoff`` with ``--record --release``; the sign-off command refused at the first one ("CI and releases compare figures with the record; write it in a run of your own"), and commit 546a3e0 went back to ``--record`` alone;
- a first clean run of commit 546a3e0 passed the base and grade lanes' recorded and release sign-offs; its machine was shut down too.

In this run, the six layouts were built by 11:53 UTC (15 minutes). The grade top's recorded sign-off was killed at about 12:11 UTC by the kernel's out-of-memory killer (one Python process of 7.3 GB resident): at that time the two tops' recorded sign-offs (8 threads each) ran beside the release runs of the base and grade lanes. ``make signoff`` went on with the released stream and ended at 13:11:09 UTC with exit status 2. The steps that it had not run were started again in the same clone and build at 15:25 UTC, by hand and in the order of ``make signoff``: the grade top's recorded sign-off, then the own scripts of the grade, the base and the final revision, then ``make handoff-check``. The release run of 1.2 is therefore not one uninterrupted ``make signoff``; the release runs compare each configuration with the record that this clone wrote.

Verdicts
--------

Recorded sign-offs of ``make signoff`` (ended)::

    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS walker_lane_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS walker_lane_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fiber_walker_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs (ended)::

    walker_lane         12:05 to 12:21 UTC   SIGNOFF PASS
    walker_lane_1g      12:07 to 12:24 UTC   SIGNOFF PASS
    fiber_walker        12:34 to 13:10 UTC   SIGNOFF PASS
    walker_lane_final   12:42 to 12:59 UTC   SIGNOFF PASS
    fiber_walker_final  15:25 to 16:05 UTC   SIGNOFF PASS

The grade top's recorded sign-off, started again at 15:29 UTC, failed at 16:02 UTC::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.002304 ns (at least 0), mem_rdata[16] to u_cache.u_refill.fill_data[16]$_DFF_P_/D; 4 of 18393 endpoints miss, by 0.007436 ns in all
    SIGNOFF FAIL fiber_walker_1g (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

The 1 GHz top of commit 546a3e0 misses setup at SS by 2.3 ps on four paths from the AXI4 read data port into the read port's fill data registers, so release 1.2 is not signed off. Its release run was not started. The own scripts of all three flavours and ``make handoff-check`` ended with exit status 0 at 16:07:25 UTC; among their lines, the grade's flat setup at SS is +14.5 ps with +115.7 ps through a lane pin, its flat hold at FF +15.3 ps with +42.1 ps through a lane pin, the grade lane's utilization 48.48% and SLVT share 9.52% (4.42% at the top), and the base lane's utilization 47.74% and SLVT share 7.34% (1.76% at the top); the base top's flat setup at SS is +48.8 ps with +144.5 ps through a lane pin. The scan shift passed through every chain and the reset X check passed at both levels of the grade and the base revision, and the self-tests failed on their bad inputs as they must.

``signoff/pending`` is empty.

The recorded runs wrote the new figures of the five ended configurations into the clone's ``runs/signoff.csv``; the rows of ``fiber_walker_1g`` still hold release 1.1's figures.

Margins per clock
-----------------

Slacks are the worst path of each capture clock in the sign-off's timing reports of the functional mode (run 1.2, this run); release 1.1's figures are those of its release run. The drop is the sign-off's figure, the worst static drop over both rails.

=============================  =================  =================  =================  =================  =================
Figure, 1.1 and 1.2            Base lane          Base top           Final lane         Final top          1 GHz lane
=============================  =================  =================  =================  =================  =================
setup at SS, ``clk_core``      +37.0, +53.9 ps    +18.8, +108.6 ps   +53.4, +33.2 ps    +18.7, +108.5 ps   +57.7, +40.8 ps
setup at SS, ``clk_cfg``       --                 +460.5, +539.8 ps  --                 +460.6, +539.8 ps  --
setup at SS, ``clk_noc``       --                 +85.6, +74.8 ps    --                 +85.6, +71.7 ps    --
hold at FF, ``clk_core``       +9.5, +15.7 ps     +16.4, +19.1 ps    +13.4, +13.6 ps    +16.3, +19.1 ps    +11.8, +11.5 ps
hold at FF, ``clk_cfg``        --                 +15.3, +18.6 ps    --                 +15.3, +18.6 ps    --
hold at FF, ``clk_noc``        --                 +14.8, +16.1 ps    --                 +14.8, +16.0 ps    --
hold at SS, worst clock        +37.9, +43.4 ps    +44.9, +52.6 ps    +36.9, +40.2 ps    +45.0, +52.9 ps    +33.9, +32.2 ps
static drop, worse rail        0.42%, 0.42%       1.67%, 1.67%       0.30%, 0.30%       1.67%, 1.67%       0.33%, 0.33%
power in the workload run      26.97, 26.97 mW    166.4, 166.5 mW    27.08, 27.09 mW    166.8, 167.0 mW    29.65, 29.62 mW
placed cells                   28,937, 27,040     41,271, 33,510     28,979, 27,233     41,434, 33,588     29,767, 27,719
standard-cell area             4,277, 4,142 um2   6,257, 5,620 um2   4,303, 4,198 um2   6,270, 5,626 um2   4,362, 4,206 um2
port skew, sign-off's figure   6.7, 9.2 ps        10.4, 23.0 ps      6.3, 8.5 ps        10.4, 23.0 ps      8.8, 6.9 ps
mutants, all and control       96.7%, 95% both    96.7%, 100% both   96.7%, 90% both    96.7%, 95% both    96.7%, 90% both
=============================  =================  =================  =================  =================  =================

Setup and hold stay positive in every ended configuration. The placed cells and standard-cell areas equal run R2's; R2's working build was lost with its machine, so its DEFs were not compared with this run's byte for byte. Leakage at TT and SS and the hold buffers per group are run R2's (record "Hold-buffer and power recovery"); ``make hold-count`` of this run is among the own scripts that have not ended. The base block places 141,670 cells (33,510 and four lanes of 27,040) against 157,019 in release 1.1 and the plan's 120,000. The base top's sign-off counts 115,854 logic cells over all levels.

The tops' port skew rose from 10.4 to 23.0 ps: the figure now takes ``clk_cfg``'s port registers at about ``clk_core``'s arrival, since ``clk_cfg`` is balanced against ``clk_core`` (finding H3). It passes the sign-off's limit.

Setup that fell by more than 10 ps
----------------------------------

- Final lane, ``clk_core`` at SS, +53.4 to +33.2 ps (20.2 ps). The worst path runs from the sequencer's ``u_sequencer.fiber_begin[64]`` through the comparison chain into ``u_sequencer.fiber_end[94]``: of its 42 cells, 20 are LVT, 21 RVT and 1 SLVT. The flow's threshold recovery moved cells with 40 ps of setup slack at the clock tree stage up one threshold, and routing took the rest, as the recovery record gives for run R2 (+22.2 ps in the layout tool's figure).
- 1 GHz lane, ``clk_core`` at SS, +57.7 to +40.8 ps (16.9 ps). The worst path runs from ``u_sequencer.fiber_begin[2]`` into ``u_sequencer.fiber_empty[0]``, launched behind the sequencer's data clock gate: of its 34 cells, 24 are LVT and 10 RVT, none SLVT. The cause is the same threshold recovery.
- Base and final tops, ``clk_noc`` at SS, +85.6 to +74.8 ps and to +71.7 ps (10.8 and 13.9 ps), while each top's worst setup rose (+18.8 to +74.8 ps, +18.7 to +71.7 ps). The worst ``clk_noc`` path runs from the input port ``noc_in_data[173]`` into ``u_noc_stage0.data_q[173]``, through two RVT buffers of the repair and a hold buffer (``hold4871``, 62.9 ps at SS) that the zero minimum outside delay at the block inputs calls for; the NoC input ports are one of the groups that stay (record "Hold-buffer and power recovery").

Not run or not ended
--------------------

The grade top fails setup at SS, so its release run was not started and release 1.2 is not signed off. This record does not yet give the grade top's margins per clock, the final revision's own-script lines, the insertion delay per clock, the hold count of this build, or ``make clock-cost`` on this run's sign-offs; their outputs are in the run's build and were not read into it.
