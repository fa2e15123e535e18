Hold-buffer and power recovery
==============================

Release 1.1 placed about 157,000 cells in the base block (41,271 at the top and 28,937 in each lane) against the plan's 120,000, and most of the difference was hold buffers. This record counts release 1.1's six layouts, sets the aims from that count, and follows the layouts of the recovery in the working build up to the commit that the release run of 1.2 builds. The flow is described in the speed grade document and in the integration notes; the design review's findings H1 to H5 name the rows below that cover them.

Runs
----

=====  ==========================================================================================================================
Run    What it is
=====  ==========================================================================================================================
1.1    release 1.1's clean build (commit 2b7b481), read as it stands with ``COUNT_BUILD``
R1     the first build of the recovery: chains in clock tree order, SLVT scan flops to LVT, ``clk_cfg`` balanced in the base top,
       and the layout tool's own power recovery after the hold repair
A, B   two trials of the cache banks' clock buffers on R1's stitched base top: a leaf-sized buffer at the bank's clock pin (A),
       and the same with its input one level higher in the tree (B)
C      the same top with the tree's largest buffer at the bank's clock pin, the form that was kept
R2     the working build of the flow of commit de79262 (``make top-final top-final-revision top-1g``, 8 threads)
=====  ==========================================================================================================================

Each run was counted with ``scripts/hold_count.tcl`` (``make hold-count`` on the routed databases with the finish stage's parasitics, ``make hold-count-cts`` on each clock tree stage's database with estimated wires) and ``scripts/leakage.tcl``. The script's self-test (``make hold-count-selftest``) failed on missing parasitics (``no parasitics at``) and on the lane's database counted as a top (``hold3107 has no group``), as it must.

Count of release 1.1
--------------------

Every hold buffer is counted once, in the group of the worst early path through its output over the slow and fast corners. The groups add up to each database's count.

============================================  ===========  ============  ===========  ===========  ============  ===========
Group, routed database                        Base lane    Final lane    1 GHz lane   Base top     Final top     1 GHz top
============================================  ===========  ============  ===========  ===========  ============  ===========
scan inputs                                   1,578        1,597         1,838        5,829        5,934         5,996
``clk_cfg`` registers into ``clk_core``       --           --            --           1,317        1,317         52
block inputs into registers                   599          507           589          1,832        1,835         1,776
registers into SRAM or cache-bank inputs      733          715           897          1,796        1,800         730
lane outputs into top registers               --           --            --           1,172        1,192         688
other paths                                   5            0             1            730          734           384
all hold buffers                              2,915        2,819         3,325        12,676       12,812        9,626
============================================  ===========  ============  ===========  ===========  ============  ===========

Of the base top's 5,829 scan buffers, 5,569 sat between flops of different clock gates, 230 between leaves of one gate and 1 on one leaf, so the order of the chains, not the flops' speed, was the main cause. The speed grade document's table splits the base top's first and last rows as 1,284 and 763, because this count puts the 89 buffers into clock-gate enables with ``clk_cfg``.

The zero-skew shift slack at FF, from two probe flops on one ideal clock with the early derates, 8 ps of uncertainty and the median wire of the database's direct shift nets (0.71 fF at the top, 1.15 to 1.26 fF in the lanes), against the 15 ps hold margin of the clock tree stage:

===============  ==============  ==================================
Launching flop   Same type       Worst capture (``SDFHx2`` SLVT)
===============  ==============  ==================================
``SDFHx1`` RVT   22.6 ps         21.1 ps
``SDFHx2`` RVT   28.8 ps         24.5 ps
``SDFHx1`` LVT   15.8 ps         13.7 ps
``SDFHx1`` SLVT  9.9 ps          9.2 ps
``SDFHx2`` SLVT  11.5 ps         11.5 ps
===============  ==============  ==================================

The lanes gave 25.4, 17.6 and 11.4 ps for ``SDFHx1`` RVT, LVT and SLVT. With 1.44 fF of wire an SLVT ``SDFHx1`` gives 27.0 ps of clock-to-output, 7.1 ps of scan-input hold and 11.9 ps of slack, where the review estimated 12.8 ps. Release 1.1 held 14 SLVT and 130 LVT scan flops in the base lane and 14 SLVT and 57 LVT at the base top. Since RVT meets the margin and no threshold floor stands above it, the aim for the scan group is under 10% of the release 1.1 count at each level.

The cache-bank inputs were traced on the base and 1 GHz tops. In the base top 710 of the 1,796 buffers are explained by the SRAM's own 50 ps hold (the path misses the 15 ps margin even at zero skew) and 1,086 by skew; in the 1 GHz top 384 and 346. The fall of 1,066 is almost all on the fill data registers (1,695 buffers behind their clock gate in the base top, 717 ungated in the 1 GHz top), and it comes from the capture side: the clock tree stage gave each bank a buffer beside the nearest leaf reached through buffers alone, and with the fill registers gated that leaf stood 71, 60 and 51 um from banks 0 to 2 (3 to 17 um in the 1 GHz top). The banks' last clock stage took 39.9 ps against 28.5 ps, and banks 0 to 2 alone held 1,262 of the base top's buffers. Balancing ``clk_cfg`` plays no part, since both ends of these paths are on ``clk_core``.

Steps and trials
----------------

R1 ordered the chains by clock gate at the stitch stage and by leaf buffer once the tree stood, turned SLVT scan flops to LVT before the hold repair, balanced ``clk_cfg`` in the base top and ran the layout tool's own power recovery after the repair. The scan group after the clock tree stage fell from 1,404 to 8 in the base lane and from 2,791 to 26 in the base top, and the lane-output group from 9 to 36. The tool's recovery changed no cell at the top, because it gives nothing away while the worst path is under its setup margin (+1.5 ps at the base top's clock tree stage), and the cache-bank group became the largest (1,975 buffers after the clock tree stage, 1,061 of them explained by skew, with bank 0's clock 115 ps after its fill registers).

The three trials of the banks' clock buffer on R1's stitched base top, read after the clock tree stage:

=====  ============================================================  ===========  ============  ==========  ==========
Trial  Bank clock buffer                                             Bank group   Of it, skew   All hold    Setup
=====  ============================================================  ===========  ============  ==========  ==========
R1     leaf-sized, beside the nearest leaf                           1,975        1,061         3,259       +1.5 ps
A      leaf-sized, at the bank's clock pin                           1,372        453           2,653       +6.0 ps
B      as A, its input one level higher in the tree                  1,313        580           2,605       +9.1 ps
C      the tree's largest (``BUFx12f``), at the bank's clock pin     1,099        345           2,359       +11.3 ps
=====  ============================================================  ===========  ============  ==========  ==========

B took the far banks 0 and 1 further from their tap and left them worse than A. C is the form kept. The skew that stays (banks 0 and 1 still about 60 ps after their registers) gives the bank address paths their setup: bank 1's ``addr_in`` had +17.5 ps in A, and a tap higher in the tree would take that away.

R2 is the flow as committed. It differs from R1 in the banks' buffer (C), in turning every LVT and SLVT scan flop that launches into a scan input to RVT where 30 ps of setup allow (83, 81 and 87 flops in the three lanes, 71 and 110 in the base and 1 GHz tops), and in its own threshold recovery: logic cells whose paths keep 40 ps of setup slack move one threshold up in two passes, and move back where their paths keep under 25 ps (5,453 moves in the base lane, 5,078 at the base top). The hold repair now keeps 10 ps of setup, since a repair after the recovery had taken one SRAM path of the final lane to +4.7 ps.

Three faults of the other configurations were found on the way and mended in the same commit. The 1 GHz top, placed again on the new lane's views, read -51.8 ps at placement: the gate of ``mem_arvalid = arvalid_q & rst_n`` sat next to the reset at the south edge, so the path crossed the die and came back to its north pin. The placement repair now sets out the cells of an output port's late path on the line from its last multi-load net to the pin (7 cells here, +54.6 ps after). A placement without ``-skip_io``, which the layout tool documents as turning off its timing aims, read -134.5 ps and was not kept. The final top of R1 read -6.0 ps on ``u_dispatch.task_root[60]`` into lane 3, because the final lane's input path to that pin came out 15 ps slower than release 1.1's; its ECO stage may now size cells and thresholds on such paths (in R2 it found none short of setup). The 1 GHz top's swap stage stopped on a port buffer that it may not change, and now leaves dont-touch cells alone.

Counts of R2
------------

=========================================  ===========  ============  ===========  ===========  ============  ===========
Group, routed database                     Base lane    Final lane    1 GHz lane   Base top     Final top     1 GHz top
=========================================  ===========  ============  ===========  ===========  ============  ===========
scan inputs                                11           11            21           184          185           187
``clk_cfg`` registers into ``clk_core``    --           --            --           67           67            102
block inputs into registers                511          488           600          1,581        1,586         1,867
registers into SRAM or cache-bank inputs   428          426           618          1,467        1,474         433
lane outputs into top registers            --           --            --           425          428           270
other paths                                3            0             2            806          826           803
all hold buffers                           953          925           1,241        4,530        4,566         3,662
scan group against release 1.1             0.7%         0.7%          1.1%         3.2%         3.1%          3.1%
=========================================  ===========  ============  ===========  ===========  ============  ===========

After the clock tree stage alone, R2 holds 893 hold buffers in the base lane (release 1.1: 2,571) and 2,344 at the base top (7,000), with 7 and 19 on scan inputs (1,404 and 2,791). The routed counts include the buffers that the ECO stages add on extracted wires with their 15 ps pad. The scan group meets its aim at every level.

=========================================  ===========  ============  ===========  ===========  ============  ===========
Figure, 1.1 and R2                         Base lane    Final lane    1 GHz lane   Base top     Final top     1 GHz top
=========================================  ===========  ============  ===========  ===========  ============  ===========
placed cells, 1.1                          28,937       28,979        29,767       41,271       41,434        38,475
placed cells, R2                           27,040       27,233        27,719       33,510       33,588        33,061
standard-cell area, 1.1                    4,277 um2    4,303 um2     4,362 um2    6,257 um2    6,270 um2     5,978 um2
standard-cell area, R2                     4,142 um2    4,198 um2     4,206 um2    5,620 um2    5,626 um2     5,521 um2
leakage at SS, 1.1                         197.9 uW     201.3 uW      357.9 uW     236.5 uW     236.5 uW      251.4 uW
leakage at SS, R2                          195.3 uW     141.9 uW      269.4 uW     153.9 uW     154.8 uW      192.6 uW
leakage at TT, 1.1                         25.7 uW      26.1 uW       51.5 uW      28.7 uW      28.8 uW       31.2 uW
leakage at TT, R2                          25.6 uW      17.0 uW       37.2 uW      16.0 uW      16.1 uW       22.7 uW
flow's setup, final files, 1.1             +29.4 ps     +38.6 ps      +23.9 ps     +5.3 ps      +5.2 ps       +5.0 ps
flow's setup, final files, R2              +43.5 ps     +22.2 ps      +29.6 ps     +83.8 ps     +83.8 ps      +5.2 ps
flow's hold, final files, 1.1              +10.6 ps     +14.1 ps      +9.7 ps      +15.1 ps     +15.1 ps      +15.3 ps
flow's hold, final files, R2               +15.3 ps     +14.8 ps      +10.1 ps     +17.0 ps     +16.9 ps      +15.6 ps
=========================================  ===========  ============  ===========  ===========  ============  ===========

The block's placed cells fall from 157,019 to 141,670 in the base revision (33,510 and four lanes of 27,040), still above the plan's 120,000: the hold buffers that stay are about 8,300 of them, and the rest is logic, tree and port buffers. Leakage counts the level's own standard cells, a lane's inside its top not included. The flow's slacks are the layout tool's on the finish stage's parasitics, not the sign-off's.

The final lane's setup fell by 16.4 ps against release 1.1. Its worst path runs from the sequencer's ``fiber_begin`` through a long chain of AND and OR gates into ``fiber_end``, where the threshold recovery turned cells with 40 ps of slack at the clock tree stage to a higher threshold and routing took the rest; the path keeps +22.2 ps. The base top's setup rose from +5.3 to +83.8 ps, because its worst path in release 1.1 ran from the early ``clk_cfg`` tree through the hold buffers that the skew called for.

Groups that stay
----------------

- Block inputs into registers (1,581 at the base top, 1,073 of them on ``mem_rdata``; 511 in the base lane): the port budgets' minimum outside delay is zero, since the specification gives none, and the registers are clocked after the budgets' reference register at FF. Kept.
- Cache-bank and SRAM inputs (1,467 at the base top, 780 of them explained by the SRAM's own hold and 687 by skew; 428 in the base lane, 132 and 296): the skew that stays is what the bank address paths need for setup (see the trials). Kept.
- Lane outputs into top registers (425 at the base top, against 1,172): traced and counted only, as finding H1 keeps the lane clock pins where they are.
- ``clk_cfg`` into ``clk_core`` (67 at the base top, 0 after the clock tree stage): added by the ECO stage's 15 ps pad on extracted wires, within the 10 ps tolerance of the balance.
- Other paths (806 at the base top): NoC input ports 356 and ``cfg_`` input ports 207, both under the same zero minimum outside delay, core registers 124, ``clk_core`` into ``clk_cfg`` 67 and core outputs 52.

Clock cost of the grade's read-port registers
----------------------------------------------

The 1 GHz top's one RTL change moves the read port's 256 data registers (``u_cache.u_refill.fill_data``) off their clock gate. ``scripts/clock_cost.py`` (``make clock-cost``) reads the sign-off's power per instance in the workload run and adds the registers' internal power to the share of every clock buffer and gate above them that their number among its clocked sinks gives. On release 1.1's sign-offs (run 1.1) the registers cost 0.178 mW of clock power in the final top at 850 MHz (0.118 mW in the registers, 0.061 mW of the tree above them), about 0.21 mW scaled to 1 GHz, and 0.531 mW in the 1 GHz top (0.327 mW and 0.205 mW), so the free clock costs about 0.32 mW, 0.18% of the grade's 180.5 mW. The script stops on a pattern that matches no register (``FAIL  no register of fiber_walker matches``). On release 1.2's sign-offs (commit 5124ef1) the figures are 0.185 mW in the final top and 0.525 mW in the 1 GHz top, about 0.31 mW at equal frequency (record "Release run of 1.2").

Not run here
------------

The sign-off, the flat figures with the crossing figures, the insertion delay per clock, the port skew, the static drop, the SLVT share, the lane's utilization and the power in the workload run of these layouts come from the release run of 1.2, not from R2. R2's figures are the layout tool's. The working build was not built again after commit ad98d7f folded the top's clock-port walk into ``flow/scan_order.tcl``, which changes no layout by intent. The release run of 1.2 (commit 5124ef1, record "Release run of 1.2") gave every count of R2 again, in every group and configuration, with the same placed cells, areas and leakage. Its 1 GHz top differs from R2's in the swap stage alone, which turns 52 hold buffers on input paths to LVT instead of 10 and adds no cell.
