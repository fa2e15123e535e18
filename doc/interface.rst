Interface
=========

The walker ``fiber_walker`` takes task descriptors on its task stream, reads operand fibers through its AXI4 read port, and sends match tuples on its tuple stream. Software sets the level base addresses and reads status and counters over AXI4-Lite. The NoC pass-through bus crosses the block and has no logical connection to the rest of it.

All ports on ``clk_core`` are sampled on the rising edge. Signals not listed as ``clk_cfg`` or ``clk_noc`` belong to ``clk_core``.

The 1 GHz grade (``fiber_walker_1g``, the speed grade document) has the final revision's RTL with one change inside the top that no port sees (the read port's data registers take every cycle's data on the free clock), so every ordering, handshake, bound and latency below holds for it as written, counted in cycles of its own clocks: ``clk_core`` at 1.000 ns, ``clk_cfg`` at 2.000 ns and ``clk_noc`` at 1.000 ns.

Operand trees in memory
-----------------------

Every operand slot (0 to 3) has nine level arrays, level 0 to level 8, each at a base address set in the registers. An entry of any level is 64 bits, little-endian in memory, at byte address ``base + 8 * position``.

=====  =========================================================
Bits   Field
=====  =========================================================
31:0   coordinate
63:32  end position of the entry's child fiber in the next level
=====  =========================================================

The child fiber of entry ``i`` is the range of positions ``[end(i-1), end(i))`` in the next level, where ``end(-1)`` is 0. Level 0 is the root array. A tree is named by the position of its root entry in level 0, whose coordinate is not compared. A walk of depth ``D`` (1 to 8) intersects levels 1 to ``D`` below the roots, and level ``D`` is the leaf level. A leaf position is the position of an entry in the leaf level. Coordinates within one fiber must be strictly ascending. A fiber may be empty, and a fiber may be of any length.

Task descriptors (``task_``)
----------------------------

A descriptor is two beats of ``task_tdata``. The first beat has ``task_tlast`` low and the second has it high.

====  ======  ==============================================================
Beat  Bits    Field
====  ======  ==============================================================
0     31:0    root position of operand 0
0     63:32   root position of operand 1
0     95:64   root position of operand 2
0     127:96  root position of operand 3
1     3:0     opcode: 0 intersect, 1 union (final revision), others reserved
1     7:4     depth ``D``, 1 to 8
1     11:8    operand mask, bit ``k`` set when operand ``k`` takes part
1     23:16   task tag, copied into every slot of the task
1     others  ignored
====  ======  ==============================================================

A descriptor whose opcode is reserved, whose depth is 0 or above 8, or whose operand mask is 0 is a reserved task. It reads no memory, emits its end-only slot and is counted in ``TASKS_RESERVED``. The base revision treats opcode 1 as reserved.

Framing: a beat with ``task_tlast`` low always starts a new descriptor and discards an incomplete one. A beat with ``task_tlast`` high completes the pending descriptor, or is dropped when none is pending. Each discarded or dropped beat is counted in ``BEATS_DROPPED`` and sets ``IRQ_STATUS.FRAMING``. After a core reset no descriptor is pending, so the second half of a descriptor that was cut by the reset is dropped.

``task_tready`` is low while a completed descriptor waits for a lane. A task goes to the lane with the fewest walks among those with a free walk context, the lowest lane index on a tie.

Match tuples (``tuple_``)
-------------------------

``tuple_tdata`` carries two 192-bit slots. Slot 0 is bits 191:0 and slot 1 is bits 383:192. A beat has at least one valid slot, and slot 1 is valid only when slot 0 is.

=======  ==========================================
Bits     Field
=======  ==========================================
31:0     coordinate at the leaf level
63:32    leaf position of operand 0
95:64    leaf position of operand 1
127:96   leaf position of operand 2
159:128  leaf position of operand 3
163:160  presence mask, bit ``k`` for operand ``k``
164      slot valid
165      end of task
173:166  task tag
191:174  zero
=======  ==========================================

In intersect mode a tuple is emitted for every leaf coordinate that every operand in the mask holds, along a path of equal coordinates at every level above it. Its presence mask is 4'b1111. An operand outside the operand mask takes no part, and its leaf position reads 0. Every tuple has a nonzero mask.

In union mode (opcode 1, final revision) a tuple is emitted for every coordinate path, from level 1 to the leaf, that at least one operand in the mask holds. Bit ``k`` of its presence mask is set when operand ``k`` holds the whole path, so the mask lies inside the operand mask. The leaf position of a present operand is that of its leaf entry, and the leaf position of every other operand reads 0.

Each task ends with exactly one end-only slot: slot valid 1, end of task 1, presence mask 0, and the task tag. Its other fields are zero and carry no meaning. A task with no match emits only its end-only slot.

Within one task, tuples leave in ascending order of their coordinate path, with none lost or duplicated, and the end-only slot is the last slot of the task. Slots of different tasks can interleave in any order, and the tag tells them apart. The port carries at most two slots per cycle, so the block sustains four intersect steps per cycle only while at most half of the steps emit.

Fiber reads (``mem_``)
----------------------

The port is an AXI4 read manager with 40-bit byte addresses and 256-bit data. Every request is one cache line: 512 bytes at a 512-byte aligned address, ``mem_arlen`` = 15, ``mem_arsize`` = 5 and ``mem_arburst`` = INCR. Up to four reads are outstanding, each with its own ``mem_arid``. Read data can return in any order between IDs and may interleave beat by beat. ``mem_rready`` is high whenever the core is out of reset. A response other than OKAY still fills the line with the data given, and sets ``IRQ_STATUS.READ_ERROR``.

The port belongs to the core reset. The interconnect must reset its side of the port with ``rst_core_n``, as AXI4 requires, since reads outstanding at the reset are forgotten.

Registers (``cfg_``)
--------------------

The registers are read and written over AXI4-Lite on ``clk_cfg``. The register storage, counters and status are on ``clk_core``. Byte strobes are honoured. An address that is not in the map reads 0 and returns SLVERR, and a write to it is ignored with SLVERR. Address bits 1:0 are ignored, so an access names the register whose word holds its address. A write to a read-only register is ignored and returns OKAY.

====================  ================  ======  ============================================================================================
Offset                Name              Access  Function
====================  ================  ======  ============================================================================================
0x000                 ID                RO      0x4657_0100
0x008                 COMMAND           WO      bit 0 INVALIDATE, bit 1 CLEAR_COUNTERS (every counter from 0x018 on), reads 0
0x00C                 STATUS            RO      bit 0 BUSY, bit 1 INVALIDATING
0x010                 IRQ_STATUS        RW1C    bit 0 TASK_DONE, bit 1 RESERVED_TASK, bit 2 READ_ERROR, bit 3 INVALIDATE_DONE, bit 4 FRAMING
0x014                 IRQ_ENABLE        RW      the same bits as IRQ_STATUS
0x018                 TASKS_DONE        RO      tasks whose end-only slot has left the tuple port
0x01C                 TASKS_RESERVED    RO      reserved tasks
0x020                 TUPLES_OUT        RO      tuples (nonzero mask) that have left the tuple port
0x024                 CACHE_MISSES      RO      line refills issued
0x028                 CACHE_LOOKUPS     RO      tag lookups
0x02C                 BEATS_DROPPED     RO      descriptor beats discarded by framing
0x100 + 0x48 s + 8 l  LEVEL_BASE_LO     RW      bits 31:3 of the base of slot ``s`` level ``l``, bits 2:0 read 0
0x104 + 0x48 s + 8 l  LEVEL_BASE_HI     RW      bits 7:0 are address bits 39:32, bits 31:8 read 0
0x400 + 0x20 n        LANE_STEPS        RO      steps of lane ``n`` made in counted cycles
0x404 + 0x20 n        LANE_COUNTED      RO      counted cycles of lane ``n``
0x408 + 0x20 n        LANE_LOST_WINDOW  RO      counted cycles lost to an empty window
0x40C + 0x20 n        LANE_LOST_PROBE   RO      counted cycles lost to a galloping probe
0x410 + 0x20 n        LANE_LOST_EMIT    RO      counted cycles lost to a full emitter
0x414 + 0x20 n        LANE_WALKS        RO      walks held by lane ``n``, 0 to 8
====================  ================  ======  ============================================================================================

``s`` is 0 to 3, ``l`` is 0 to 8 and ``n`` is 0 to 3. A lane's throughput figure is LANE_STEPS over LANE_COUNTED. Steps that the core makes while a run is still arriving (through the fill bypass) are not counted, because their cycles are not counted either. BUSY is high while any task is held in dispatch, a lane or the merge. A descriptor is held in dispatch from the handshake of its second beat. TASK_DONE is set when an end-only slot leaves the tuple port. ``cfg_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It is registered on ``clk_cfg``, so it follows the status within one ``clk_cfg`` cycle. Counters are 32 bits and wrap.

A write reaches the core registers as a single core-cycle event, so a COMMAND bit acts exactly once per write. INVALIDATE holds new misses back and waits until no refill is outstanding and every lane stream has read once from the line it holds, then clears the valid bit of every line and sets ``IRQ_STATUS.INVALIDATE_DONE``. A lane that reads a line after the invalidation fetches it again from memory. Software must not change arrays that a running task reads, so it writes new data to memory, then sets INVALIDATE, waits for INVALIDATE_DONE, then sends the tasks that use the data.

Where requests meet:

* An AXI4-Lite write and read that are both ready in one ``clk_cfg`` cycle are handled write first.
* A counter read in the cycle in which it counts returns the old or the new value.
* CLEAR_COUNTERS in the same cycle as a count clears the counter.
* A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event occurs leaves the bit set.
* INVALIDATE written while an invalidation runs is merged with it.
* Two lanes that miss on the same line share one refill.

NoC pass-through (``noc_in_``, ``noc_out_``)
--------------------------------------------

``noc_out_valid`` and ``noc_out_data`` repeat ``noc_in_valid`` and ``noc_in_data`` two ``clk_noc`` cycles later. The bus has no ready and no reset. Its stages flush within two cycles of ``noc_in_valid`` being low, and no core or cfg reset affects it.

Scan (``scan_``, ``test_mode``)
-------------------------------

``scan_en`` selects shift in every scan flop and opens every clock gate. ``test_mode`` is high during scan test and low in functional use. Chains 0 to 15 are on ``clk_core``, chain 16 on ``clk_cfg`` and chain 17 on ``clk_noc``. Core chain ``4n + c`` enters lane ``n`` chain ``c`` straight from its ``scan_in`` port and then passes through a segment of the top's own flops to its ``scan_out`` port. The lengths and polarities of every chain are listed in the run record "Scan shift and reset X check on the final netlists".

Resets
------

==========  ============================================================================================================================================================================================
Reset       Effect
==========  ============================================================================================================================================================================================
rst_core_n  Clears walks, dispatch, merge, cache tags, refills, configuration, status and counters. The task, tuple and read ports refuse transfers, and register accesses return SLVERR, until it ends.
rst_cfg_n   Clears the AXI4-Lite interface only. An access in flight is dropped without a response. Walks, configuration and status are kept.
==========  ============================================================================================================================================================================================

Each reset port is active low and is sampled by a two-stage synchronizer in its own domain, so the internal reset asserts and releases on a clock edge, two edges after the port. Each reset must stay low for at least two cycles of its own clock, with that clock running. Every ready and valid at a port is qualified by the synchronized reset, so a port closes in the cycle in which the logic behind it enters reset. The first cycle after the internal reset ends accepts transfers normally.

An access whose address is taken while the core is in reset never reaches the core registers, even when the reset ends before the access's turn, and completes with SLVERR (a read returns 0). Any other access acts on the core registers in the first ``clk_core`` cycle of the ``clk_cfg`` cycle before the first cycle in which its response is valid. A core reset makes its response SLVERR, and a read return 0, exactly when the core is in reset in that ``clk_core`` cycle or in the one before it, so an access taken before a short core reset can complete normally. The AXI4-Lite interface never withdraws a response that it has raised.

Lane ports (``walker_lane``)
----------------------------

The lane is a hardened partition with a single clock ``clk_core`` and the reset ``rst_n``, already synchronized. The lane registers ``rst_n`` once, so its ports close one cycle after ``rst_n`` falls and open one cycle after it rises. ``ctl_step``, ``ctl_counted`` and the three ``ctl_lost_*`` outputs are registered and describe the cycle before the one in which they are high.

=====================  ===  =======================================  ====================================================
Port                   Dir  Width                                    Function
=====================  ===  =======================================  ====================================================
task_valid             in   1                                        a task is offered
task_ready             out  1                                        the lane has a free walk context
task_root              in   128                                      root positions, operand ``k`` at bits ``32k+31:32k``
task_opcode            in   4                                        opcode
task_depth             in   4                                        depth
task_opmask            in   4                                        operand mask
task_tag               in   8                                        task tag
tuple_valid            out  1                                        a slot is offered
tuple_ready            in   1                                        merge takes it
tuple_data             out  192                                      one slot
seg_req_valid          out  1                                        a run request is offered
seg_req_ready          in   1                                        the crossbar takes it
seg_req_operand        out  2                                        operand slot
seg_req_level          out  4                                        level, 0 to 8
seg_req_pos            out  32                                       first position of the run
seg_req_count          out  8                                        entries in the run, 1 to 128
seg_rsp_valid          in   1                                        an entry returns
seg_rsp_operand        in   2                                        its operand
seg_rsp_data           in   64                                       the entry
seg_rsp_last           in   1                                        the last entry of its run
ctl_walks              out  4                                        walks held, 0 to 8
ctl_task_done          out  1                                        a task's end-only slot left the lane this cycle
ctl_task_reserved out  1    a reserved task was accepted this cycle
ctl_step               out  1                                        the core made a step this cycle (counted or not)
ctl_counted            out  1                                        this cycle counts for the throughput figure
ctl_lost_window        out  1                                        a counted cycle lost to an empty window
ctl_lost_probe         out  1                                        a counted cycle lost to a galloping probe
ctl_lost_emit          out  1                                        a counted cycle lost to a full emitter
scan_en                in   1                                        shift
scan_in                in   4                                        chain inputs
scan_out               out  4                                        chain outputs
=====================  ===  =======================================  ====================================================

A run request is taken when ``seg_req_valid`` and ``seg_req_ready`` are both high. The crossbar returns the entries of each request in position order, at most one entry per cycle, and serves the requests of one lane in the order taken. Entries of different requests do not interleave. The lane accepts an entry in every cycle, as there is no ready on the return path. A lane holds at most one request per operand outstanding.
