Specification
=============

The walker ``fiber_walker`` intersects up to four operand trees, stored as compressed sparse fibers, and emits one match tuple for every leaf coordinate that all of them hold along equal coordinates at every level above it. Each task names one tree per operand and a depth. Four lanes (``walker_lane``) walk tasks independently, and each lane retires one intersect step per cycle while its operands are resident in its segment buffers. The final revision adds union mode, in which a tuple is emitted for every coordinate that any operand holds.

Ports, fields and registers are defined in the Interface document, which this specification follows throughout.

Walk
----

The operand format is given in the Interface document, section "Operand trees in memory". A fiber is a range of positions ``[b, e)`` in one level array. The root entry of operand ``k`` names the fiber at level 1 that the walk of operand ``k`` starts from. A walk of depth ``D`` takes part at levels 1 to ``D``, and level ``D`` is its leaf level. Only the operands whose bit is set in the task's operand mask take part.

Every level of a walk keeps one head per operand, the position of the operand's next entry in its current fiber. At each step the core compares the coordinates at the heads:

* When all heads hold the same coordinate, the step is a match. At the leaf level it emits one tuple. At a level above the leaf it descends into the child fibers of the matching entries, walks them completely, and then returns. Every head then moves on by one entry.
* Otherwise every operand whose head coordinate is below the largest head coordinate moves its head to its first entry at or above that coordinate.

A level ends as soon as the head of any operand reaches the end of its fiber. The walk ends when level 1 ends.

A tuple holds the leaf coordinate, the leaf position of every operand in the mask, zero as the leaf position of every other operand, and the presence mask 4'b1111. The child fiber of the entry at position ``i`` is ``[end(i-1), end(i))``, with ``end(-1)`` taken as 0, so a match at position ``i`` needs the entry at ``i - 1`` as well.

Union mode
~~~~~~~~~~

Union mode is opcode 1 in the final revision. Each level of a union walk has an operand set, which at level 1 is the task's operand mask. A head is live while it lies before the end of its fiber, and its operand is exhausted once it has reached the end. Only live heads take part in a step. At each step the core takes the smallest coordinate of the live heads, and every live operand whose head holds that coordinate is present.

* At the leaf level the step emits one tuple with the coordinate, the leaf positions of the present operands (zero for the others) and a presence mask with a bit for each present operand.
* At a level above the leaf the walk descends into the child fibers of the present operands only. The operand set of the child level is the presence mask of the step, and the child level is walked completely as a union of those operands. On return the parent level's operand set is restored.

After the step every present head moves on by one entry, and every other head stays, so no head moves by more than one entry in a step and union mode starts no galloping search. A level ends when every operand of its set is exhausted, and a level is skipped without a step only when every fiber of its set is empty.

A tuple of union mode always has a nonzero presence mask that lies inside the operand mask. In union mode at the leaf level every step emits.

For example, take depth 2 and operand mask 4'b0011. Operand 0 holds coordinates 1 and 5 at level 1, with the children {10} and {20}, and operand 1 holds 5 with the child {20, 30}. The walk emits (10, mask 4'b0001), then descends with both operands at coordinate 5 and emits (20, 4'b0011) and (30, 4'b0010).

Example
~~~~~~~

Operand 0 holds coordinates 2, 5 and 9 and operand 1 holds 5, 7 and 9 in fibers at depth 1.

====  ======  ==========  =====================
Step  Heads   Intersect   Union
====  ======  ==========  =====================
1     2, 5    advance     emit 2, mask 4'b0001
2     5, 5    emit 5      emit 5, mask 4'b0011
3     9, 7    advance     emit 7, mask 4'b0010
4     9, 9    emit 9      emit 9, mask 4'b0011
====  ======  ==========  =====================

Both modes pass through the same heads here and take four steps. Intersect emits two tuples and union four.

Order of results
----------------

Within one task, tuples leave in ascending order of their coordinate path, compared from level 1 down to the leaf, which is the order of a depth-first walk. None is lost or repeated. Every task ends with exactly one end-only slot, after all of its tuples, and a task without a match emits only that slot. Slots of different tasks can interleave in any order, on a lane's tuple port as well as on the block's, and the tag in every slot tells them apart. A lane takes its tasks onto its core one at a time, in the order in which it accepted them, reserved tasks included. A reserved task therefore ends after the walks accepted before it in that lane.

Reserved tasks
--------------

A task is reserved when its opcode is not intersect (or, in the final revision, union), its depth is 0 or above 8, or its operand mask is 0. A reserved task reads no memory and emits only its end-only slot. The lane raises ``ctl_task_reserved`` in the cycle in which it accepts the task, and the block counts the task in ``TASKS_RESERVED``. The base revision treats opcode 1 as reserved.

Root positions of operands outside the mask carry no meaning and are never read.

Reading the operands
--------------------

A lane reads its operands in runs through its ``seg_`` ports. A run is up to 128 consecutive entries of one level array of one operand. It begins with the entry before the first entry that it walks, unless that entry would lie at position -1, so a run walks at most 127 entries of a fiber, and a fiber longer than that is walked in several runs. A match on the first walked entry of a run then still finds its child fiber in the buffer. After every return from a child level, also one whose fibers were all empty, the lane requests the parent level's runs again, each from the entry before its head, unless the level has ended.

The crossbar reads the entry at position ``p`` of level ``l`` of operand slot ``s`` at byte address ``LEVEL_BASE[s][l] + 8 * p``. Software places every array so that this sum does not pass the top of the 40-bit address space.

The lane keeps to these rules:

* It requests only operands in the mask of a task that it holds, and only levels 0 to the task's depth.
* Every requested position lies in the root entry of a task or the entry before it, in a fiber that the walk enters, or in the entry before such a fiber. It never requests position -1.
* It holds at most one request per operand. A request is outstanding from its handshake until its last entry arrives, and a new request for the same operand may be taken in the cycle in which that entry arrives.
* A request stays on ``seg_req_`` unchanged until it is taken.

In union mode a walk enters the child fibers of the present operands only. The lane never requests a run for an operand that is absent at a level, nor for an empty fiber, and it refills runs for live operands only. A live operand gets its next run even when every other operand of its level is exhausted.

Lane behaviour
--------------

The lane holds up to eight walks. ``task_ready`` is high while fewer than eight walks are held and low while eight are held, and ``ctl_walks`` gives their number. A task is held from its handshake until its end-only slot has left, reserved tasks included. A slot on ``tuple_`` stays unchanged until it is taken. ``ctl_task_done`` is high in exactly the cycles in which an end-only slot is taken.

``rst_n`` is synchronous, and the lane registers it once at the port, so its internal reset follows ``rst_n`` one cycle later. In every cycle in which the internal reset is active, no handshake completes on ``task_``, ``tuple_`` or ``seg_req_``. A reset drops every walk, run request and slot that the lane holds, and nothing of a task accepted before it leaves the lane afterwards. The crossbar is reset together with the lane, so entries of requests taken before the reset never arrive after it. In the first cycle after the internal reset ends, which is the second cycle after ``rst_n`` rises, the lane accepts a task that is offered. The top's own logic leaves reset one cycle before the lanes, and its dispatch holds a task until a lane is ready, so the top's ports accept in the first cycle after the top's reset ends.

Throughput
----------

A lane's throughput is measured in steps per counted cycle.

* A step is a cycle in which the core applies the advance rule to valid heads and then emits, descends or moves at least one head (``ctl_step``).
* A counted cycle (``ctl_counted``) is a cycle in which the lane has a walk on its core, every head of the current level lies before the end of its fiber, and the run that holds each head has been written completely into the operand's segment buffer.
* In union mode a counted cycle is judged over the live heads only. It needs at least one live head in the level's operand set, and the run that holds every live head must have been written completely. An exhausted operand does not hold counting back, so the tail of a union walk whose shorter operand ends early is counted.
* No cycle is counted while a run request of the lane is outstanding, up to and including the cycle in which its last entry arrives.
* Every counted cycle without a step is lost to exactly one cause: an empty window (``ctl_lost_window``, the window does not yet hold the entries that the step needs), a galloping probe (``ctl_lost_probe``) or a full emitter (``ctl_lost_emit``, a leaf match waits for room). No other cycle is marked lost.

The advance rule fixes the number of steps of a walk, which the reference model counts. An advance that runs a head past the end of its fiber may end the level without a step, so a walk may take up to one step fewer per fiber level that it walks, and never more steps than the model.

A union walk has no such advance and takes exactly the model's steps, each of which emits or descends. Its heads move by at most one entry per step while each window reads ahead one entry per cycle, so the lane makes a step in every counted cycle of a union walk while ``tuple_ready`` stays high.

Cycles spent waiting for a run, descending before the child runs have arrived, and returning to a parent whose run must be read again are not counted. Steps that the core makes through the fill bypass while a run is still arriving are not counted either, because their cycles are not. The figure ``lane_steps_per_cycle`` is counted steps over counted cycles, and the block's figure adds the four lanes' figures. The targets are 1.0 per lane and 4.0 for the block, in the sustained workload, and a lane that stays below 1.0 there fails the workload run.

Bounds
~~~~~~

Each segment buffer has one port, shared by fill writes, window reads and galloping probes, so a window gains at most one entry per cycle. An operand whose head moves on by ``k`` entries per step on average limits its lane to about ``1/k`` steps per counted cycle, whatever the window depth. With A = 0, 1, ..., 126 and B = 0, 4, ..., 124, A moves four entries in every two steps (a match, then an advance by three), so the lane settles at 0.5 step per counted cycle. This is a limit of the design, and the lost cycles are charged to the empty window. A lane must not read above 0.6 on this pair, which is the bound plus the eight entries that a full window may hold when counting starts. A higher reading means that the lane miscounts or moves a lagging head by fewer entries than the advance rule asks in one step.

A lane emits at most one slot per cycle, so it keeps one step per cycle even when every step emits, as long as ``tuple_ready`` stays high. The block's tuple port carries two slots per cycle, and the merge takes at most one slot of each lane per cycle. Four lanes at one step per cycle therefore need at most half of their steps to emit, and not only on average: a lane that emits on every step keeps 1.0 only while the merge serves it in every cycle, so it loses a cycle to a full emitter whenever another lane is served in its place. When every step of every lane emits (equal operands, or union mode at the leaf level), the port carries at most 2.0 tuples per cycle and the lanes lose the rest to a full emitter. Each lane's figure counts only its own counted cycles, so the block's figure, the sum of the four, is not bounded by 2.0 in that case, while the tuples per cycle at the port are.

When an advance target lies beyond the window, the galloping search unit probes the segment buffer at doubling and then halving distances. Each probe returns its verdict within 5 cycles, and every probe cycle is lost to the probe.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload is the case ``workload`` (see "Test plan"). Its densities are chosen so that no head ever moves on by more than one entry in one step, and a lane can therefore reach 1.0.

=======================  ===========================================================================
Property                 Value
=======================  ===========================================================================
Tasks                    8, intersect, depth 2, on the operand pairs 0-1 and 2-3 (twice each), 0-2, 1-3, 0-3 and 1-2
Level-1 fibers           15 to 20 entries (mean 16), 6 to 13 matches per task
Leaf fibers              110 to 128 entries (mean 120), a few of them in two runs
Coordinates              Drawn in ascending order with gaps of 1 to 3. Each drawn coordinate is held by both operands with probability 1/3, else by one of them, and no operand holds two unshared coordinates in a row.
Density                  Each operand holds about one coordinate in three of its fiber's range and two in three of the drawn coordinates.
Head movement            0.67 entries per step on average for each operand, never more than one
Match rate               0.33 of the steps emit (4,137 tuples in 12,560 steps of the reference model)
Memory                   first entry four cycles after the request, then one entry per cycle without gaps
Tuple port               ``tuple_ready`` always high
=======================  ===========================================================================

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Case
     - Steps per counted cycle
     - Reason
   * - workload
     - 1.0 per lane, 4.0 for the block
     - no head moves more than one entry per step, and at most half of the steps emit
   * - starve_r1
     - about 0.5, at most 0.6
     - A moves two entries per step
   * - equal_1024
     - 1.0 (lane testbench only)
     - every step emits, and the lane's own emitter takes one slot per cycle

A lane whose core keeps pace with the fill makes most steps of ``equal_1024`` through the fill bypass, so that few of its cycles are counted. The lane testbench therefore also reports all steps per cycle with a walk held.

Reference model
---------------

``model/walker_model.py`` computes the expected slots of every task from a memory image, the level base addresses and the descriptors. It follows the rules above through the same entries in memory that the hardware reads, and it counts the steps of the advance rule, the tuples, and the entries by which each head moves. Union mode is taken only with the option ``--union``. ``model/make_cases.py`` builds the operand trees, writes each case into ``tests/cases``, and checks the leaf coordinates and masks of every task against a direct walk of the trees that it built. The case format and the list of cases are in ``tests/cases/README.rst``.

Test plan
---------

The lane testbench ``tb/lane/walker_lane_tb.sv`` plays dispatch, the crossbar and the merge around one ``walker_lane``. Its crossbar answers run requests in order, one entry per cycle, from the memory image of the case. It checks every slot against the expected slots of its tag, and it checks the rules of the sections "Reading the operands", "Lane behaviour" and "Throughput" in every cycle of every run, once the first reset has acted. It fails a run of one entry that does not begin at position 0: such a run walks no entry, so it is the run of an empty fiber. At the end of every run without a reset it compares the number of steps with the reference model's. Where no advance moves a head by four entries or more, the smallest window that the lane accepts, it allows a step fewer only for a level that ends on an advance, and it expects no cycle lost to a probe. Where ``tuple_ready`` stays high, it expects no cycle lost to a full emitter. The testbench judges copies of the lane's outputs taken 100 ps before each rising edge and changes its inputs 100 ps after it, so that no result depends on the simulator's order of processes at the edge. In the random runs the task port changes three quarters into the cycle instead, so a lane that samples it other than on the rising edge takes a wrong task. The run ``run_boundary`` sends one task at a time and judges every walk on its own: its steps, a probe in every walk that has to skip past a window of twelve in a resident run, and a bound on the cycles lost to the empty window, which a search keeps to the refill after each far advance. Every run takes its case with ``+case=NAME`` (or ``+test=workload``) and its random stream with ``+seed=N``. ``+union`` makes opcode 1 union for the final revision, whose cases are written with ``--union``. The last column names the finding of the Design review document that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Run
     - Covers
     - Finding
   * - ``+test=workload``
     - Sustained workload on every operand window, ``FIGURE lane_steps_per_cycle`` of at least 1.0, and the lost cycles by cause
     - R1, R2
   * - ``+case=starve_r1``
     - The single-port bound, at most 0.6 step per counted cycle, with the lost-window count
     - R1
   * - ``+case=equal_1024``
     - Every step a match over nine runs, with the steps made through the fill bypass
     - R1
   * - ``+case=run_boundary``
     - Inner fibers of 127, 128, 129 and 255 entries with matches on the first entry of each run, every operand in turn galloping across runs of 300 dense entries and past the end of a run of 128 entries, with cycles lost to probes, every ordered pair of operands with the lagging one moving one to nine entries per advance, and every ordered pair with the lagging one skipping 15 and then 19 entries in a resident run, with the steps and probes of each walk
     - R9
   * - ``+case=reserved``
     - Reserved opcodes, depth 0, 9 and 15, operand mask 0, and no memory read
     - R3
   * - ``+case=operands +seed=2``
     - Every operand mask of one to four operands, random memory delays and back-pressure
     - R3
   * - ``+case=empty +seed=3``
     - Empty fibers at every level, a root at position 0
     - R3
   * - ``+case=contexts``
     - Ten tasks while memory and tuples are held, eight contexts filled and ``task_ready`` low
     -
   * - ``+case=reset +seed=4``
     - ``rst_n`` in mid-traffic, no handshake in reset, a task offered in the first cycle after it
     - R4
   * - ``+case=random_wide +seed=5``
     - Two to four operands of mixed density, fibers of up to 140 entries across runs
     - R9
   * - ``+case=random_deep +seed=6``
     - Depth 3 to 8, high origins and coordinates near the top of the 32-bit range
     -
   * - ``+case=random_mixed +seed=7``
     - Depth 1 to 4, every mask, empty fibers, reserved and union opcodes
     - R3

The top testbench ``tb/top/fiber_walker_tb.sv`` covers the findings that lie outside a lane.

.. list-table::
   :header-rows: 1
   :widths: 20 66 14

   * - Run
     - Covers
     - Finding
   * - ``+test=workload``
     - Block throughput over four lanes, ``FIGURE steps_per_cycle``
     - R1, R2
   * - ``+test=r2``
     - Every step a match, steps and tuples per cycle, at most two slots per beat
     - R2
   * - ``+test=r3``
     - Four concurrent tasks sharing operand 0, one without a match, checked per tag, then dispatch's choice of lane, and the walks of ``top_lanes`` one on each lane, whose ``LANE_STEPS`` may not exceed the steps of the reference model and whose ``LANE_LOST_PROBE`` must count a probe in a walk that has to search and none in walks that move no head by four entries, among them walks that leave operand 0 out while its window still holds the end of the walk before, and in three of them the first candidate of a dense operand takes every place of its window
     - R3
   * - ``+test=r4``
     - Each reset at eight phases within the cycle with valid held high, NoC flits counted through it
     - R4, R8
   * - ``+test=r5``
     - A core reset between the two beats of a descriptor
     - R5
   * - ``+test=r6``
     - Events on consecutive core cycles, counters and ``cfg_irq``
     - R6
   * - ``+test=r7``
     - ``rst_cfg_n`` alone mid-walk, every read address inside the arrays
     - R7
   * - ``+test=busy``
     - ``STATUS.BUSY`` read across the hand-off of a task to one lane while the end-only slot of another lane's last task leaves, the hand-off and the read swept over 15 cycles each, with and without a leading task
     - --

The sign-off command allows a bench twelve runs, so the top's eleven tests share them with one run of cases, and two tests take a case of their own in place of their default ``top_r3``: ``+test=r4 +case=random_wide`` crosses its resets with the wide random walks, and ``+test=cfg_core_reset +case=random_deep +seed=3`` ends on the deep ones. The run ``+test=cases +case=random_mixed +case2=reserved +case3=empty +case4=run_boundary +rotate4=2 +seed=2`` takes the other four cases in turn, with ``INVALIDATE`` between their images. ``starve_r1`` runs at the top only inside ``+test=read_error``, under slow refills and error responses, and ``run_boundary`` only with its tasks rotated by two lanes.

The case ``first_probe`` runs in a second bench of each design, beside the twelve runs of its ``design.json``: the lane bench's ``+case=first_probe`` and the top bench's ``+test=cases +case=first_probe +seed=2``, each with ``+union`` in the final revision and the grade. In four depth-1 walks, sent one task at a time, each operand in turn lags behind the next. The lagging fiber is one run of 128 entries, 0, 2, ..., 254. The leading fiber matches its first 65 entries and then moves it on by exactly ten entries, the full-size window, in five far advances, to entries 75, 86, 97, 108 and 119 of its resident run, so that each galloping search finds its target at its first probe. The lane bench judges each walk as in ``run_boundary``, and the top bench checks every slot and that every task ends. The sign-off command runs a second bench in its coverage and mutation checks only: its bench check and its gate-level runs leave it out, and a release run does not count it.

The lane's own RTL asserts that each galloping probe returns its verdict within 5 cycles. The testbenches check the ports only.

In the final revision every run takes ``+union``, and a base case that holds an opcode-1 task is replaced by its ``union_`` twin, whose expectations are written with union mode. The lane runs of the final revision are the eight base runs whose cases hold no opcode-1 task and the four below. The top runs are the eleven base tests with the same case assignments, the union twins taking the place of ``random_wide``, ``random_deep``, ``random_mixed`` and ``reserved``, and ``+test=workload`` runs ``union_workload``, while ``+test=r7`` still runs ``workload``.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Run
     - Covers
     - Finding
   * - ``+case=union_operands +seed=8``
     - Directed union walks and every mask of two to four operands at depth 2 and 3, with exact steps and no probe
     - U1, U2, U3
   * - ``+case=union_random +seed=9``
     - Random union and intersect tasks at depth 1 to 3, empty fibers and fibers of two runs, and union descriptors that stay reserved
     - U2, R3
   * - ``+case=union_reset +seed=10``
     - ``rst_n`` in mid-traffic with union walks in flight, and a task offered in the first cycle after it
     - R4
   * - ``+case=union_throughput``
     - Union of unequal resident fibers with ``tuple_ready`` high, at least 1.0 step per counted cycle
     - U4
   * - ``+test=workload +case=union_workload`` (top)
     - The sustained workload with two union tasks of eight through the unchanged top, at least 1.0 step per counted cycle on every lane; its figures are the throughput figures of the final revision and the grade
     - U6, R2

Revisions and RTL freeze
------------------------

The base revision's RTL is frozen at commit e48ea40, the RTL from which both levels are routed and taken through their whole sign-off runs. From the freeze on, an RTL change needs a reason from a sign-off report, a finding of the Design review document or a failing test, and the reason is stated in its commit. The final revision adds union mode in the same lane outline and with the same pin positions, which the Floorplan document, section "Lane", sets for both revisions. Its RTL and testbench changes stand as patches in ``eco/union``, which ``make final-sources`` applies to a copy of ``rtl/`` and ``tb/`` under ``build/revision_final``, so the base revision's files stay as they are signed off. The patch changes the lane only, and ``WINDOW_DEPTH`` stays at 10. Synthesis of the patched lane gives 24,175 cells against 24,003 (0.7% more) and 4,608 registers against 4,540, well below the 8% that was planned, because union mode reuses the head compares, the windows and the emitter of intersect mode, and adds only the operand set of each level (8 x 4 flops), the presence mask in each emitter entry and the select of the union advance.
