The 1 GHz grade
===============

Runs of the 1 GHz grade (``walker_lane_1g`` and ``fiber_walker_1g``) in the working build, every layout stage at eight threads, from the budgets of the speed grade document to sign-off. Figures of the flow are the layout tool's, on placement parasitics up to the clock tree and on extracted wires after routing; sign-off figures are the sign-off command's. Every figure on an SRAM path rests on typical-only SRAM views and is an estimate.

Release 1.0 at the grade's periods
----------------------------------

Before the first layout at 1 GHz, the routed databases of release 1.0 were timed again at 1.000 ns (``clk_cfg`` 2.000 ns): the final lane alone, the final top on the final lane's views, and the final top flat with its four lanes. The final lane read -137.4 ps at SS over 1,694 failing endpoints, the top -170.8 ps over 406, and the flat top -170.2 ps with -91.7 ps through a lane pin. The groups, their sources of margin and budgets are in the speed grade document, and the per-port split of the lane pins in the floorplan document ("Lane port budgets at 1 GHz").

Run GL: the lane
----------------

The final revision's lane RTL, unpatched, under ``constraints/walker_lane_1g.func.sdc`` (commits 8dad80b to 1becbf3).

====================================  ==================  ===============================================
Stage                                 Setup, hold (ps)    Notes
====================================  ==================  ===============================================
synthesis at 1.000 ns                 --                  24,438 cells
placement with repair at SS           +19.4, +5.3         26,478 cells, 10.1% SLVT, 7,099 um2 with macros; worst on the sequencer's writes into the position stack, the loop at +51.6
clock tree                            +19.1, +15.0        2,564 hold buffers for 2,752 endpoints, 7,358 um2
routed, before its ECO stage          +23.9, +9.7         router: 0 violations
sign-off (second run, ``--record``)   +57.7 SS, +11.8 FF  SIGNOFF PASS, 29 passed
====================================  ==================  ===============================================

Sign-off figures: power 29.65 mW in the workload run, static drop 0.33%, throughput 1.0 step per counted cycle, 29,767 placed cells and 4,361.9 um2 of cells, mutants 96.7% (control 90%), DRC 0, port skew 8.8 ps, frozen pins, pin order and outline against the base lane: pass. The first sign-off run passed every check but ``record``, which had no row yet. Own scripts on the same layout: utilization 50.28% (at most 54), SLVT 12.90%, mean insertion 230.7 ps at SS, port skew 12.2 ps at SS and 9.8 ps at FF, the shift simulation through its 4 chains and the reset X check.

No RTL change was needed: every budget of the speed grade document held at placement, so the probe's pipeline and the loop's structure stay those of the final revision (``eco/grade_1g/README.rst``).

Runs GT1 to GT3: the top
------------------------

The top under ``constraints/fiber_walker_1g.func.sdc``, on the routed views of run GL.

GT1 (commit 1becbf3) placed its pins anew within the base top's ranges. A first clock tree without the balance of ``clk_cfg`` read -1.4 ps at SS, with 6,017 hold buffers for 5,115 endpoints, its worst path the core reset synchronizer into the base-address registers through eight hold buffers that serve the ``clk_cfg`` paths on the same net. With ``clk_cfg`` balanced (``flow/top/balance.tcl``: 11 buffers at the root took its registers' mean arrival from 125.9 to 393.5 ps, against 388.6 ps of ``clk_core``) the tree stage read -1.2 ps with 5,252 hold buffers for 3,647 endpoints, worst on ``mem_rvalid`` into the refill's data clock gate. Routed and after its ECO stage the flow read -5.2 ps on ``mem_rdata[172]`` through eight hold buffers; the threshold swap (``flow/top/swap.tcl``) turned three RVT hold buffers on such paths to LVT, for +5.1 ps. A partial sign-off (slack, electrical, clocks) of the layout before the swap read -0.16 ps on that path and passed clocks and electrical. The whole sign-off then failed ``frozen``: 1,942 pins and the order of 1,883 had moved from the base top's. Flat timing of GT1 with its lanes read +19.4 ps setup and +34.2 ps hold at SS, +14.0 ps hold at FF, +137.3 ps setup through a lane pin.

GT2 (commit 2a9efc4) took the base top's pin shapes from the top's pin file, and its pin stage reproduced all 2,013 pins, their status and order. Its clock tree stage read -51.9 ps on ``mem_rvalid`` into ``u_cache.u_refill.u_rdata_gate.u_icg`` (650 ps outside, the gate's clock at 185.9 ps against 379.3 ps at the port's reference, 71.5 ps of setup), which led to the grade's one RTL change (``eco/grade_1g/rtl_top.patch``).

GT3 (commit 9300844) is GT2 with that patch. Read on the placed top with the routed lane's views, before routing, the worst path through each group of lane pins had positive slack: ``task_*`` and ``ctl_*`` +104.4 ps (dispatch through a lane into the reserved-task counter), ``tuple_*`` +151.3, ``rst_n`` +170.2, ``tuple_ready`` +262.0, ``task_ready`` +328.9, ``seg_req_ready`` +333.7, ``seg_req_*`` +402.5 and ``seg_rsp_*`` +441.8 ps. Its whole sign-off passed every check through ``routing`` (slack, frozen, clocks, lvs, ir, mutants among them) but ``electrical``: one slew of 337.6 ps against 320 ps at SS, on the 210 um wire from ``_32202_``, a buffer that drives the constant output ``tuple_tdata[383]`` from a tie cell at the north edge. The timer carries no transition on a constant net, so the flow's reports did not show it, and the ECO stage's repair of slews, added for GT3 in commit b521aae, left it as it was: a second sign-off of GT3 with that repair, stopped after its electrical check, read the same 337.6 ps.

GT4 (commit 77f0df5) is GT3 with the grade's last stage extended: every constant output whose buffer stood more than 20 um from its pin (52 of them) has a tie cell of its own beside its pin, and the changed nets are routed again (0 router violations) before the threshold swap.

====================================  ==================  ===============================================
Stage (GT4)                           Setup, hold (ps)    Notes
====================================  ==================  ===============================================
placement with repair at SS           +42.6, +5.4         58,669 um2 with macros and lanes
clock tree with ``clk_cfg`` balanced  +17.4, +15.0        7 buffers: ``clk_cfg`` from 205.5 to 373.4 ps against 364.4 ps
routed, before its ECO stage          +3.8, +1.9
ECO stage, then the tie cells         +4.0, +15.3         2,817 hold buffers, one resize and one buffer for slews; 52 constant outputs on tie cells of their own
after the threshold swap              +5.0, +15.3         8 RVT hold buffers on ``mem_rdata`` paths to LVT
====================================  ==================  ===============================================

Own scripts on GT4 (``make handoff-figures`` with the grade's settings, ``make scan-shift xcheck`` on the grade's netlists): flat timing with the four lanes +12.3 ps of setup and +34.2 ps of hold at SS and +14.0 ps of hold at FF, through a lane pin +148.9 ps of setup, +87.7 ps of hold at SS and +36.8 ps at FF; port skew of ``clk_core`` 17.0 ps at SS and 15.0 ps at FF (at most 50), of ``clk_cfg`` 3.8 and 3.1 ps, of ``clk_noc`` 22.4 and 24.6 ps; SLVT 5.48% of the top's 38,475 cells; the shift simulation through all 18 chains (26,746 scan flops) and the reset X check passed; the hand-off views of both grade configurations were written and each of their four SDCs read alone. The ``mem_rdata`` fill registers stand within 54.2 um of their pins (median 12.0 um).

Hold buffers of GT4's routed top, by the worst hold path through each (``doc/speed_grade.rst``, "Clock tree plan of the top"): 9,626 in all against 12,676 in release 1.0's base top; ``clk_cfg`` into ``clk_core`` 52 (1,284), scan inputs 5,996 (5,829), block inputs 1,776 (1,832), cache bank inputs 730 (1,796), lane outputs 688 (1,172), others 384 (763).

A clean run
-----------

``make signoff`` ran in a fresh clone of commit ead42a1 (the grade's first top, before the top's pin file and RTL change), with an empty ``build/``, an empty ``HOME`` and the pinned thread counts, from 20:07 UTC. Its first phase built all six layouts by about 21:00 UTC, and the final DEFs of the base lane, the base top, the final lane, the final top and the 1 GHz lane equal the working build's byte for byte, as does the 1 GHz lane's GDS (the GDS merge now writes zero time stamps). Its second phase signed off the base lane and the 1 GHz lane side by side, both SIGNOFF PASS. The run was then stopped: its 1 GHz top was the superseded GT1, and it shared the machine with the runs above. It is no release run, and it did not show the time of a whole ``make signoff``. That commit also held the fault of the hand-off rules that a later commit mended (the rules of both modes' SDCs ran together), so its last step, the reading of every hand-off SDC, would have failed. The release run of commit 2b7b481 that followed ("Release run of 1.1") rebuilt all six layouts and signed them off, with the same DEFs and figures as GL and GT4.

Sign-off of GT4
---------------

``signoff run --record -j 8 signoff/fiber_walker_1g.toml`` on GT4 ended SIGNOFF PASS fiber_walker_1g, 30 passed (antenna, rebuilt and faults not applicable, record written, 16 figures): setup +9.6 ps at SS, hold +14.6 ps at FF and +43.4 ps at SS, static drop 1.83% (at most 2%), power 180.45 mW in the workload run, throughput 4.0 for the block and 1.0 for every lane, 38,475 placed cells and 5,977.7 um2 of the top's cells, mutants 96.7% (control 95%; the survivors are the release's merge pointer reset and ``walk_union`` stuck at 0 in lane 0), the deck clean on its 198 drawn windows beyond the 12 rules that stock blocks break, port skew 17.2 ps, frozen pins, pin order and outline against the base top: pass. The sign-offs of GT1 and GT3 were stopped or failed as told above.
