Speed grade at 1 GHz
====================

The 1 GHz grade is the final revision's function, union mode included, with ``clk_core`` at 1.000 ns and ``clk_cfg`` at 2.000 ns (still ``clk_core`` divided by two and in phase), in the released lane and top outlines with every pin where it is. ``clk_noc`` stays at 1.000 ns and the shift mode at 10 ns. Uncertainties, derates, corners and the outside delays of the block's ports are those of release 1.0, so the share left inside each block port shrinks by 176 ps. The grade has two sign-off configurations of its own, ``walker_lane_1g`` and ``fiber_walker_1g``, next to the four released ones, which stay as they are.

========================  =========  ========================================================================
Configuration             Level      Sources and constraints
========================  =========  ========================================================================
``walker_lane_1g``        partition  final revision with the patches of ``eco/grade_1g``; ``constraints/walker_lane_1g.func.sdc``
``fiber_walker_1g``       top        final revision on ``walker_lane_1g``; ``constraints/fiber_walker_1g.func.sdc``
========================  =========  ========================================================================

Paths under 176 ps of slack at 850 MHz
--------------------------------------

Before the first layout at 1 GHz, the routed databases of release 1.0 (run 1.0) were timed again at the grade's periods: the final lane alone at SS with its own parasitics and the grade's lane constraints, the final top with the final lane's views, and the final top flat with the four lane copies (``doc/floorplan.rst``, "Lane port budgets at 1 GHz"). Every path that fails there has less than 176 ps of slack at 850 MHz. The groups below hold all of them, each with the worst slack at 1.000 ns on the release layout, the number of failing endpoints, where its margin comes from and its budget. Figures of the layout timer differ from the sign-off command's by up to about 15 ps.

A core-to-core register path at 1.000 ns has 965 ps after the setup uncertainty, and about 925 ps after the setup time of an RVT scan flop. Each budget below is for clock-to-output, logic and wire at SS with the 5% derate, and leaves the rest for repair.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 40 24

   * - Group
     - Slack at 1.0 ns
     - Ends
     - Source of margin
     - Budget
   * - Lane: the intersect loop, from the window registers through the compares, the match-and-advance decision and the shift select back into the windows, the galloping targets, the position stack, the emitter and the lost-cycle flags
     - -137 ps
     - 1,622
     - Threshold and size on the loop's own cells: the release netlist was synthesized against 1.176 ns and holds 11% SLVT cells, so synthesis and repair at 1.000 ns with all three thresholds come first. Then the structure of the compares: each 32-bit comparison of an entry with another operand's head is mapped as a ripple of about 15 complex gates (about 550 ps on the worst path). A comparison in logarithmic depth, from 4-bit group results combined in a tree, has about 6 gate levels. The loop stays one step per counted cycle, and no jump of two or more entries costs a cycle (finding G5).
     - Clock-to-output 100, compare 250, candidate and match 150, shift select and window multiplexer 200, wire and buffering 100: 800 ps of 925.
   * - Lane: the level sequencer's empty-fiber test, a 32-bit comparison of each operand's fiber begin and end into ``fiber_empty``, and the sequencer's writes into the position stack
     - -131 ps
     - 26
     - The same as the loop: synthesis at 1.000 ns, then a comparison in logarithmic depth.
     - Clock-to-output 100, compare 250, select and wire 150: 500 ps of 925.
   * - Lane: a segment buffer's read data into the galloping unit's probe registers (finding G2)
     - -72 ps
     - 44
     - The SRAM's access time, about 240 ps with its 10% derate, has no other source. The verdict's comparison and the next probe's bounds come from synthesis at 1.000 ns and a comparison in logarithmic depth. If the placed lane misses this budget, the probe registers the read data and gives its verdict a cycle later, within the 5-cycle bound; that change of the probe's pipeline is reviewed before its RTL.
     - SRAM access 240, compare 250, bounds select 150, wire 60: 700 ps of 925.
   * - Lane ports: the comparisons and select behind the lane's registered outputs, and the paths from ``task_*`` and ``tuple_ready`` through the lane to ``ctl_*``
     - -90 ps
     - 2
     - The lane's new port budgets (``doc/floorplan.rst``, "Lane port budgets at 1 GHz"): each port's share of the 176 ps is taken where the flat reading shows room.
     - Per port, in the floorplan document.
   * - Top: the register interface (``clk_cfg``) into the core registers, the base addresses and the counter bank (finding G1)
     - -171 ps
     - 275
     - The path's own logic is about 330 ps. The rest of its delay is about 20 hold buffers (about 800 ps at SS) that pad its fast twin against ``clk_cfg`` reaching its registers about 200 ps before ``clk_core``. The clock tree plan of the grade balances the two trees, which removes the cause of those hold buffers; the budget counts no setup credit from skew. A multicycle relation between the two clocks is not used.
     - Clock-to-output 100, logic 350, wire 150, with launch and capture at the same arrival: 600 ps of 925.
   * - Top: ``mem_rdata`` and ``mem_rvalid`` into the refill's fill registers
     - -108 ps
     - 55
     - The port's 315 ps inside: the fill registers stand within about 60 um of their pins, in a placement region under the ``mem_`` pins, with no logic ahead of them.
     - Input buffer 30, wire of 60 um 25, setup 40: 95 ps of 315.
   * - Top: the read streams' entry shift, the tag and run-address updates, the stream into the crossbar's bank inputs, and the block's ``tuple_tready`` into the merge
     - -95 ps
     - 32
     - Synthesis and repair at 1.000 ns with all three thresholds (the release top holds 3.9% SLVT cells).
     - 800 ps of 925, as for a core-to-core path.
   * - Top: the core reset synchronizer into the base-address registers and the read address, and the counter bank into the read response
     - -93 ps
     - 31
     - Synthesis and repair at 1.000 ns: the synchronizer's output fans out to every base register through a buffer tree that was sized for 1.176 ns.
     - 800 ps of 925.
   * - Top: paths across the lane pins, worst from a lane's ``tuple_valid`` into the merge's entry clock gate (finding G3)
     - -96 ps (-92 ps flat)
     - 13
     - The lane's new port budgets split each port's 176 ps between lane and top. On the tuple port the top's share comes from the merge's entry clock gates, whose clock arrives about 130 ps before the lane's registers; the clock tree plan takes the gates' early arrival out of the path's budget, and repair at 1.000 ns sizes the wire across the south band.
     - Per port, in the floorplan document; read flat before routing.

What the runs gave
------------------

Every group met its budget without a change of the lane's structure (run record "The 1 GHz grade"). The lane, synthesized and placed with repair at 1.000 ns, read +19.4 ps at placement, with the loop at +51.6 ps and the worst path on the sequencer's writes into the position stack; its sign-off read +57.7 ps at SS (run GL), at 12.9% SLVT cells and 50.28% utilization. The register interface into the core needs no hold buffers for skew once ``clk_cfg`` is balanced, and the top's flat setup at SS is +12.3 ps with +148.9 ps through the lane pins (run GT4). The top needed one RTL change, where the enable of the read port's data clock gate could not hold its setup (``eco/grade_1g/README.rst``), a last stage that gives constant outputs tie cells of their own and turns eight RVT hold buffers on ``mem_rdata`` paths to LVT, and its pins from the top's pin file. The ``mem_rdata`` fill registers stand within 54.2 um of their pins (median 12.0 um, Manhattan, in GT4's final DEF).

In release 1.2 the swap stage gives paths from input ports 15 ps of setup margin and the other paths 5 ps. The stage picks the port budgets' reference register with both corners loaded, while the sign-off picks it one corner at a time, and in the first release run of 1.2 the sign-off's reference at SS was clocked 8.4 ps later, so that ``mem_rdata[16]`` read +5.4 ps in the stage and -2.3 ps in the sign-off. With the wider margin the stage turns 52 hold buffers on ``mem_rdata`` and ``mem_rid`` paths to LVT, and the top's setup at SS is +8.5 ps (run record "Release run of 1.2").

Clock tree plan of the top
--------------------------

Release 1.0's top holds about 9,200 hold buffers by the counts of its stages' logs: 6,385 inserted for 5,166 endpoints in the clock tree stage, 2,722 in the ECO stage and about 120 at routing, a quarter of its 41,271 placed cells. At 1.000 ns a hold buffer on a path that also needs setup spends the margin that the groups above need, so each group was read before the grade's clock tree was planned, and a group that follows from skew between related trees has its cause removed in the tree.

The table counts every cell named as a hold buffer in the routed top (12,676 in release 1.0, more than the logs' sum because the placement stage and later repairs add their own), each under the group of the worst minimum-delay path through it, by launch and capture. The reading is a script of the layout tool over the routed databases with their extracted parasitics: release 1.0's base top (run 1.0) and the grade's top of run GT4 (run record "The 1 GHz grade").

====================================================  ===========  =========  ================================================================================================================================================================
Group, by the worst hold path through the buffer      Release 1.0  1 GHz top  Cause, and what the grade does
====================================================  ===========  =========  ================================================================================================================================================================
``clk_cfg`` registers into ``clk_core`` registers     1,284        52         skew of about 240 ps between the two trees: removed by balancing ``clk_cfg`` against ``clk_core`` after the tree
scan inputs (SI) of neighbouring flops                5,829        5,996      shift paths between flops of different gated branches; they carry no functional setup, so they spend no margin at 1.000 ns
block inputs into core registers, ``mem_rdata`` most  1,832        1,776      the port budgets' zero minimum outside delay, against registers that the tree clocks after the budgets' reference register at FF; not a skew between trees, kept
core registers into the cache banks' inputs           1,796        730        the SRAMs ask 50 ps of hold at every input; kept. The count fell in the grade's new tree, where the fill registers left their clock gate; the cause of the fall was not traced
lane outputs into top registers                       1,172        688        the lanes' fast clock-to-output at FF against the top's leaves; not changed in the grade
other core paths, cfg and NoC ports                   763          384        within the trees' 25 ps skew bound
total                                                 12,676       9,626
====================================================  ===========  =========  ================================================================================================================================================================

The NoC stages keep their own tree and fences. The lanes' clock pins and the cache banks were left as the release's tree places them: neither group follows from skew between trees that the grade could remove without moving the setup of the same paths, and both groups' paths met setup at 1.000 ns. The 52 buffers that stay in the ``clk_cfg`` group were not traced further.

Lane port budgets
-----------------

The lane's port budgets at 1 GHz are derived in ``doc/floorplan.rst``, section "Lane port budgets at 1 GHz", and stand in ``constraints/walker_lane_1g.func.sdc`` and ``signoff/walker_lane_1g.toml``.
