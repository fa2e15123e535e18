Integration notes
=================

The block ``fiber_walker`` is delivered as a hardened macro with its netlist, constraints, LEF abstract, Liberty views and GDS. It contains four copies of the hardened partition ``walker_lane``, whose own views are delivered beside it. The chip places sixteen copies of the block.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with its rising edges on rising edges of ``clk_core``. The block times paths between the two clocks as synchronous, so a divider that shifts the phase, or a separate source, breaks the register interface. ``clk_noc`` is the neighbour NoC's clock and is asynchronous to both. The block's constraints give the clocks at the block's ports. Port delays count from the mean clock arrival at the block's registers, so the chip's clock tree must deliver each clock to the block's clock pin with the insertion delay that the block's Liberty view states.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted and released at any time, because each enters a synchronizer in its own domain. The internal reset follows the port two edges later. The AXI4 read port belongs to the core reset, so the interconnect must reset its side of ``mem_`` with ``rst_core_n``. Reads outstanding at a core reset are forgotten by the block. The NoC pass-through has no reset. The chip's NoC keeps its own reset.

Interfaces
----------

Ports and registers are given in the interface document. The task and tuple streams face the south edge, next to the dispatcher and reducer. The AXI4 read port faces the north edge towards the NoC router. The AXI4-Lite port faces the south edge. The NoC bus enters on the west edge and leaves on the east edge, so the chip's route from the memory-side router to the vector engine passes through the block in a straight line.

The AXI4 read manager issues only whole 512-byte lines, aligned to 512 bytes, with four IDs. ``mem_arlen``, ``mem_arsize``, ``mem_arburst`` and ``mem_araddr[8:0]`` are constant and may be left unconnected where the interconnect has fixed values for them.

Software
--------

Software writes the level base addresses of each operand slot, then sends tasks. Before a task reads arrays whose memory was rewritten since an earlier task read them, software must write INVALIDATE and wait for ``IRQ_STATUS.INVALIDATE_DONE``, because the fiber cache cannot see memory writes.

Test
----

``test_mode`` and ``scan_en`` are high during scan shift. The block has eighteen chains. Chains 0 to 15 run on ``clk_core`` and each passes through one lane chain, chain 16 runs on ``clk_cfg`` and chain 17 on ``clk_noc``. Each scan flop passes its inverted output to the next, so a chain inverts its data when it holds an odd number of flops. In the base revision's layout the lane chains hold 1,135 flops each, and top chains 0 and 16 (1,583 and 105 flops) invert, while chains 1 to 15 (1,584) and 17 (1,026) keep the polarity of ``scan_in``.

Power
-----

The static drop limit of 3% per rail is shared between the levels: 1% inside a lane and 2% in the block's own grid. The chip's grid must keep its own share of the drop to what is left at the block's supply pins.
