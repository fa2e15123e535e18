Base revision, one clean sign-off run
=====================================

``make signoff`` ran once in a fresh clone of commit 967fd28, with an empty ``build/``, the locked limits beside the checkout, no ``HOME``, and the thread counts pinned (``THREADS=8 SIGNOFF_THREADS=8``). It rebuilt both levels of the base revision from committed files, with the scan chains in the RTL's order (review finding L1), the NoC stage flops kept in their fences by the scan swap, and one clock-tree script for both levels. It started at 02:54 UTC and stopped at 04:53, when the project's flat timing failed, so the final revision, the shift simulation and the reset X check were not reached in this run.

Verdicts
--------

::

    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS fiber_walker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence and the RTL match of the top pass on every lane input, so the three rows that stood in ``signoff/pending`` for them are gone, and the 12 registers that the RTL match had left undecided are proved. They were undecided only because the lane scan inputs that fed them differed. Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

The project's own scripts then ran on the same layouts::

    pass  walker_lane utilization_pct 49.31% (4277 um2 of cells over 11676 um2 of rows less 3001 um2 of macros) (at most 50)
    pass  walker_lane slvt_pct 6.79% (1964 of 28937 cells) (at most 32)
    pass  fiber_walker slvt_pct 4.24% (1633 of 38549 cells) (at most 32)
    pass  fiber_walker setup_slack_ps/SS +6.8 ps (at least 0)
    pass  fiber_walker hold_slack_ps/SS +10.4 ps (at least 0)
    pass  fiber_walker setup_crossing_ps/SS +188.4 ps on the worst path through a lane pin (at least 0)
    FAIL  fiber_walker hold_slack_ps/FF -0.7 ps (at least 0)
    pass  fiber_walker hold_crossing_ps/FF +37.1 ps on the worst path through a lane pin (at least 0)

Timed flat with the lanes at FF, the input ``task_tdata[56]`` misses hold by 0.7 ps into the dispatcher's register ``u_dispatch.task_root[56]``. The top alone reads +6.9 ps on the same path. Its input delay counts from the mean clock arrival of the block's registers, which lies 38 ps before that register's clock once the lanes' registers are counted in the mean. The top's flow had repaired hold with 15 ps of margin on global routes, and the extracted wires took 8 ps of it.

Fix
---

A scripted ECO stage on the routed top (``flow/top/eco.tcl``, commit deba211) times the routed database on extracted wires and pads every path under 15 ps of hold slack, placing only the new buffers. It added 2,722 buffers (0.4% of the top's cell area). The flow's routed hold rose from +4.7 to +15.1 ps, and its setup went from +6.3 to +5.3 ps. The run record "Top ECO and the final revision" gives the sign-off of the top after this stage. A new clean run of every configuration is still to be made.

Figures
-------

=========================================  =================  ==============  ==============
Figure                                     Last recorded run  Clean run lane  Clean run top
=========================================  =================  ==============  ==============
verdict                                    E PASS, G OPEN     PASS            PASS
setup slack at SS, ``clk_core``            +35.8, +52.8 ps    +37.0 ps        +19.4 ps
setup slack at SS, ``clk_cfg``             --                 --              +460.8 ps
setup slack at SS, ``clk_noc``             --                 --              +85.3 ps
hold slack at FF, ``clk_core``             +12.5, +10.8 ps    +9.5 ps         +6.9 ps
hold slack at FF, ``clk_cfg``              --                 --              +14.4 ps
hold slack at FF, ``clk_noc``              --                 --              +14.8 ps
static drop, worst rail                    0.45%, 1.86%       0.42% (VSS)     1.67% (VDD)
static drop, other rail                    --                 0.33% (VDD)     1.63% (VSS)
power                                      27.03, 165.3 mW    26.97 mW        166.4 mW
placed cells                               29,321, 37,065     28,937          38,549 (115,854 both levels)
utilization as the plan defines it         49.97%             49.31%          --
mutants caught                             93.3%, 90.0%       96.7%           96.7%
DRC windows without a marker beyond stock  36, 198            36              198
=========================================  =================  ==============  ==============

The lane's setup path runs from an SRAM's read data into the galloping search, and the top's from the register interface (``clk_cfg``) into the core registers, through hold buffers that the two clocks' insertion delays call for. The top's hold minimum lies on the task port. The margins to keep in view for the final revision are the lane's setup (+37.0 ps), the top's hold at FF (+6.9 ps before the ECO stage) and the top's drop (1.67% of its 2%).

Wall time
---------

===============================================  ========
Stage                                            Minutes
===============================================  ========
lane synthesis, placement, clock tree, routing   3.2
lane sign-off                                    22.5
top synthesis, placement, clock tree, routing    7.5
top sign-off (DRC 62 of it)                      62.6
utilization, SLVT share and flat timing          22
===============================================  ========

The longest checks of the top were the DRC deck (3,748 s), routing (2,265 s) and the drop analysis (1,980 s).

Not run
-------

The run stopped at the failing flat timing, so port skew and insertion delay, the hand-off self-tests, the shift simulation, the reset X check and the whole final revision were not run in it.
