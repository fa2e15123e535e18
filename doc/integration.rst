Integration notes
=================

The block ``fiber_walker`` is delivered as a hardened macro with its netlist, constraints, LEF abstract, Liberty views and GDS. It contains four copies of the hardened partition ``walker_lane``, whose own views are delivered beside it. The chip places sixteen copies of the block.

Views
-----

``make handoff`` writes the views of both revisions and of the 1 GHz grade at both levels into ``build/views``, one folder per configuration: ``walker_lane`` and ``fiber_walker`` for the base revision, ``walker_lane_final`` and ``fiber_walker_final`` for the final revision, ``walker_lane_1g`` and ``fiber_walker_1g`` for the grade. The views are built from committed files and are not committed.

========================  ================================  ===============================================================
File                      Corner or mode                    Content
========================  ================================  ===============================================================
``LEVEL.gds``             none                              layout, cells and lanes merged, SRAMs as empty cells
``LEVEL.lef``             none                              abstract with pins and the metal that the level occupies
``LEVEL.v``               none                              final netlist, scan flops and chains included
``LEVEL_ss.lib``          SS, 0.63 V, 100 C                 timing model, written in a session with this corner alone
``LEVEL_tt.lib``          TT, 0.70 V, 25 C                  timing model
``LEVEL_ff.lib``          FF, 0.77 V, 0 C                   timing model
``LEVEL_ss.spef``         SS                                parasitics of the final layout (one set of RC rules serves every corner)
``LEVEL_tt.spef``         TT                                as above
``LEVEL_ff.spef``         FF                                as above
``LEVEL.func.sdc``        ``func``                          functional constraints, ``scan_en`` held at 0
``LEVEL.shift.sdc``       ``shift``                         scan shift at 100 MHz on every clock, ``scan_en`` held at 1
========================  ================================  ===============================================================

Each SDC is written from the level's final database. Its port delays are numbers in ps, counted from the register whose clock arrival lies at the mean of the level's registers (``-reference_pin``), so the file needs no script of the sign-off flow. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Revisions
---------

The final revision adds union mode (opcode 1) inside the lane. The block's RTL, floorplan, pins and outline are those of the base revision, and so are the lane's outline and pins. The block's netlist differs only by the buffers and cell sizes of an ECO stage that repairs the slews at the lane pins, because the final lane drives some outputs from a smaller cell. The frozen checks of the final revision's sign-off runs compare pins, pin order and outline at both levels, and the block's logic, with the base revision's routed layouts. Between the revisions every view differs in content except the LEF pins and outlines. The constraints hold the same budgets in both revisions, counted from each layout's own clock tree.

Software cannot tell the revisions apart at the ports, because ``ID`` reads the same value in both. A base block answers a union task as a reserved task: it emits only the end-only slot, counts the task in ``TASKS_RESERVED`` and raises ``IRQ_STATUS.RESERVED_TASK``. Software that sends union tasks must therefore take the revision from the chip's own identification, or check ``TASKS_RESERVED`` after its first union task.

1 GHz grade
-----------

The grade is the final revision's function, union mode included, with ``clk_core`` at 1.000 ns and ``clk_cfg`` at 2.000 ns, still ``clk_core`` divided by two with its rising edges on rising edges of ``clk_core``. ``clk_noc`` stays at 1.000 ns and scan shift at 100 MHz. Its block keeps the release's outline, pins and pin order, and so do its lanes, so the grade drops into the same chip floorplan; the frozen checks of its sign-off runs compare them with the base revision's routed layouts.

What is the same as the final revision: the lane's RTL, the top's RTL but for the read port's data registers, which the grade clocks on every cycle instead of through a clock gate enabled by ``mem_rvalid`` (``eco/grade_1g``, no output changes), the ports, formats, registers, resets, latencies and throughput of the interface document, the scan chains and their order, the outside delays at the block's ports in ps (470 ps for ``task_`` and ``tuple_``, 650 ps for ``mem_``, 1,060 ps for ``cfg_``, 550 ps for ``noc_``), uncertainties, derates, corners and the grid. What differs: every layout is placed and routed anew, so every view differs in content; the block's SDC gives the grade's periods; the lane's SDC gives its own port budgets at 1 GHz (the floorplan document, "Lane port budgets at 1 GHz"); the block's ``clk_cfg`` tree is delayed at its root so that it reaches its registers at about the mean arrival of ``clk_core``'s, some 240 ps later than in release 1.0, and the grade's views and SDC carry that arrival; and the power at the grade's period is higher (README's targets table). A chip that uses the grade must time the block's ports against the grade's own views.

Release 1.2
-----------

Release 1.2 lays out both revisions and the grade again, with the same RTL, ports, pins, outlines, macro places, power grids, scan chains, chain lengths and chain order, so that fewer hold buffers are needed (run record "Hold-buffer and power recovery"). Every view differs in content. One change reaches the ports: in the 850 MHz blocks of both revisions, ``clk_cfg``'s tree is now delayed at its root until its registers see about the mean arrival of ``clk_core``'s, as in the grade. The latest ``clk_cfg`` arrival at the registers was 172.5 ps at SS and 95.2 ps at FF in the views of releases 1.0 and 1.1. In release 1.2 it is 415.0 ps at SS and 237.1 ps at FF in both revisions, with a mean of 388.2 and 221.6 ps (388.3 and 221.6 ps in the final revision) against ``clk_core``'s 368.6 and 215.2 ps (372.4 and 217.3 ps); the 1 GHz grade's top, balanced in the same way since release 1.1, gives 376.4 and 221.2 ps latest (run record "Release run of 1.2", section "Insertion delay per clock", from the hand-off figures of that run). A chip built on the views of release 1.0 or 1.1 must therefore be timed again on release 1.2's, because the ``cfg_`` ports' clock-to-output and setup move by about that much.

Release 1.3
-----------

Release 1.3 changes one term of the top's RTL: ``STATUS.BUSY`` no longer reads 0 for the core cycle after a task is handed to a lane, so a poll of BUSY that reads 0 now means that no task is held (the interface document, "Registers"). The lanes' RTL is that of release 1.2. The three tops are placed and routed anew, with the same ports, pins, pin order, outline, macro places, power grid and chain lengths, so the tops' views differ in content from release 1.2's and a chip must time the block on release 1.3's views. The lanes are built again from the inputs of release 1.2 and give its sign-off figures. The latest ``clk_cfg`` arrival at the registers is 404.4 ps at SS and 239.2 ps at FF in both 850 MHz revisions, with a mean of 377.3 and 222.3 ps against ``clk_core``'s 356.0 and 208.8 ps (359.8 and 210.9 ps in the final revision), and 420.3 and 242.1 ps latest in the 1 GHz grade's top (run record "Release run of 1.3", section "Insertion delay per clock").

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with its rising edges on rising edges of ``clk_core``. The block times paths between the two clocks as synchronous, so a divider that shifts the phase, or a separate source, breaks the register interface. ``clk_noc`` is the neighbour NoC's clock and is asynchronous to both. The block's constraints give the clocks at the block's ports. Port delays count from the mean clock arrival at the block's registers, so the chip's clock tree must deliver each clock to the block's clock pin with the insertion delay that the block's Liberty view states.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted and released at any time, because each enters a synchronizer in its own domain. Each reset must stay low for at least two cycles of its own clock, with that clock running. The internal reset follows the port two edges later. The AXI4 read port belongs to the core reset, so the interconnect must reset its side of ``mem_`` with ``rst_core_n``. Reads outstanding at a core reset are forgotten by the block. The NoC pass-through has no reset. The chip's NoC keeps its own reset.

Interfaces
----------

Ports and registers are given in the interface document. The task and tuple streams face the south edge, next to the dispatcher and reducer. The AXI4 read port faces the north edge towards the NoC router. The AXI4-Lite port faces the south edge. The NoC bus enters on the west edge and leaves on the east edge, so the chip's route from the memory-side router to the vector engine passes through the block in a straight line.

The AXI4 read manager issues only whole 512-byte lines, aligned to 512 bytes, with four IDs. ``mem_arlen``, ``mem_arsize``, ``mem_arburst`` and ``mem_araddr[8:0]`` are constant and may be left unconnected where the interconnect has fixed values for them.

Software
--------

Software writes the level base addresses of each operand slot, then sends tasks. Before a task reads arrays whose memory was rewritten since an earlier task read them, software must write INVALIDATE and wait for ``IRQ_STATUS.INVALIDATE_DONE``, because the fiber cache cannot see memory writes.

Test
----

``test_mode`` and ``scan_en`` are high during scan shift. The block has eighteen chains. Chains 0 to 15 run on ``clk_core`` and each passes through one lane chain, chain 16 runs on ``clk_cfg`` and chain 17 on ``clk_noc``. Core chain ``4n + c`` enters lane ``n`` chain ``c`` straight from ``scan_in[4n + c]``, then passes through a segment of the block's own flops to ``scan_out[4n + c]``. A pattern generator that models the block from its netlist follows that order. One that models the lanes apart must shift the lane chain first. Each scan flop passes its inverted output to the next, so a chain inverts its data when it holds an odd number of flops. The length and polarity of every chain in each revision are listed in the run record "Scan shift and reset X check on the final netlists", from a trace of the final netlists.

Power
-----

The static drop limit of 3% per rail is shared between the levels: 1% inside a lane and 2% in the block's own grid, judged with each lane drawing its own sign-off run's power through the block's straps. The chip's grid must keep its own drop within the 3% less what the block uses, measured at the block's supply pins on M7. The block's power and drop for each revision are given in the README's targets table with the run that measured them.
