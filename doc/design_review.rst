Design review
=============

The plan was reviewed against the requirements before design work began, in independent passes that had no part in writing it and that worked concrete cases through it. Every fault that was shown is listed below with its failing case, its severity, the fix now in the specification, and the test or run that covers it. A second set of cases (S1 to S5) came from a later reading of the plan, with nothing run. L1 was found in the top's sign-off run. U1 to U6 come from an independent review of union mode before its RTL was written, which worked cases through the specification, the plan and the reference model, and from the union test cases written after it. G1 to G5 come from an independent review of the plan of the 1 GHz grade and its two limits files, against the requirements and the figures of release 1.0. H1 to H5 come from an independent review of the plan of the hold-buffer and power recovery of release 1.2, against the requirements and the records of release 1.1. Where a covering test is not yet in place, the row says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fibers A = 0, 1, ..., 126 and B = 0, 4, ..., 124 resident with a window depth of 8. A uses four entries every two steps, but its single-port segment buffer gives one entry per cycle, so the lane settles at 0.5 step per cycle while the figure read 1.0.
     - high
     - Fill data enters the window and the buffer together, the window reads ahead whenever the buffer port is free, the specification states the 1/k bound, and every cycle with the operands resident counts, with lost cycles reported by cause.
     - Lane runs ``+case=starve_r1`` (at most 0.6 step per counted cycle, lost-window count reported) and ``+case=equal_1024``.
   * - R2
     - With identical operands, or union mode at the leaf level, every step emits, so four lanes offer four tuples per cycle to a port that carries two, and the block retires 2.0 steps per cycle.
     - high
     - Emitter stalls count against the figure, the specification states the bound, and the sustained workload matches on at most half of its steps.
     - Top run ``+test=r2``, every step matching, with steps and tuples per cycle and an assertion that no beat carries more than two slots.
   * - R3
     - Tasks on two lanes interleave their tuples on the stream with nothing to tell them apart, and a task with no match leaves no trace.
     - high
     - Every slot carries a valid bit, the task tag and an end-of-task flag, and every task ends with one end-only slot.
     - Top run ``+test=r3``, four concurrent tasks sharing operand 0, one without a match, checked per tag with ascending coordinates.
   * - R4
     - A reset asserted 300 ps before an edge leaves ``task_tready`` high from its flop, so a beat is taken by logic that is reset at the same edge.
     - high
     - Each reset port enters a two-stage synchronizer, and every handshake at the ports is qualified by the same registered reset.
     - Top run ``+test=r4``, each reset asserted at eight phases with valid held high, with a scoreboard of accepted beats.
   * - R5
     - A core reset between the two beats of a descriptor lets the next beat be taken as a first beat, so every later descriptor is misframed.
     - high
     - ``task_tlast`` marks the second beat, and a second beat with no first beat pending is dropped and counted.
     - Top run ``+test=r5``, a core reset between the beats, then three tasks checked against the reference model.
   * - R6
     - A one-cycle core event sampled on ``clk_cfg`` is seen only half of the time, so counters read half the count and a done event can be lost.
     - medium
     - Counters, sticky status and the interrupt source stay on ``clk_core`` and are read as levels, and each register write acts as one core-cycle pulse.
     - Top run ``+test=r6``, events on consecutive core cycles, counters and ``cfg_irq`` compared with the model.
   * - R7
     - A cfg reset alone mid-walk zeroes the level base addresses, and the next refill reads the wrong memory.
     - medium
     - Configuration and status are held on ``clk_core``, and a cfg reset clears only the AXI4-Lite interface.
     - Top run ``+test=r7``, ``rst_cfg_n`` pulsed mid-walk, with an assertion that every read address lies inside the programmed arrays.
   * - R8
     - A NoC reset held for ten cycles under full traffic drops ten flits on a link with no ready.
     - medium
     - The pass-through has no reset and no reset port, and its stages flush within two cycles of ``noc_in_valid`` low.
     - The NoC checker of every top run, which compares ``noc_out_`` with the flit sent two cycles earlier in every cycle and counts flits, through the core and cfg resets of ``+test=r4``.
   * - R9
     - For an inner fiber [1000, 1200) a match at 1127 needs the end position of entry 1126, which the second run does not hold.
     - medium
     - Every run holds the entry before its first one, so a run walks at most 127 entries.
     - Lane run ``+case=run_boundary``, inner fibers of 127, 128, 129 and 255 entries with a match on the first entry of each run.
   * - R10
     - Rows shorter than 14 um in the channels and side margins get no taps, and the NoC stage flops placed there break the 30 um tap rule.
     - medium
     - The floorplan script places a tap in every short row segment.
     - ``make check-top`` (the floorplan check of the placed top, taps in every short row) and ``signoff run --early`` on the placed top DEF. CI runs the early check on the top's synthesized netlist only, where taps are not judged.
   * - R11
     - The window depth was to be set from synthesized cells, while the estimates are placed cells, with about 2,800 hold buffers on the SRAM inputs of a lane.
     - low
     - Cells are counted at the first synthesis and at the first placement with repair, and ``WINDOW_DEPTH`` is set from the placed count.
     - The run record "Window depth and lane outline".
   * - S1
     - Software reuses an operand buffer at the same address for new data. The tags still match, so the next task walks the old coordinates and emits wrong tuples with no error.
     - high
     - A register command INVALIDATE drains outstanding refills, clears every tag and reports done. Its order against walks and refills is part of the fiber cache protocol and of its model.
     - Top run ``+test=invalidate`` and ``make model``, whose message model found a starvation of a stream under repeated invalidation (fixed in the fiber cache protocol).
   * - S2
     - A core reset alone while an AXI4-Lite read waits with ``cfg_rready`` low would withdraw ``cfg_rvalid`` or leave the manager waiting.
     - medium
     - Accesses in flight at a core reset complete once with SLVERR, and the interface never withdraws a raised valid.
     - Top run ``+test=cfg_core_reset``, twelve reads held by ``cfg_rready`` low across a core reset, and accesses during the reset.
   * - S3
     - The top's drop analysis would count only the cache banks and its own cells, leaving out the current of the four lanes drawn through its straps.
     - medium
     - Each lane instance is loaded with its own sign-off run's power, which the sign-off command applies to a hardened block by default.
     - The top's whole sign-off run (run record "Top, fourth routed sign-off", run G), which loads each lane with its own run's 27.03 mW and reads 1.86% of drop against the top's 2%.
   * - S4
     - Steps made through the fill bypass while a run is still arriving were counted, while their cycles were not, so the R1 pair could read above 1.0.
     - high
     - Only steps made in counted cycles count (``LANE_STEPS``).
     - Lane run ``+case=starve_r1``, which fails above 0.6 step per counted cycle.
   * - S5
     - An end-only slot could be read as a last tuple or skipped as an empty slot, depending on the reducer.
     - medium
     - An end-only slot has slot valid 1, end of task 1 and presence mask 0, and every tuple has a nonzero mask.
     - Both testbenches check the end-only slot of every task.
   * - L1
     - The top RTL ties each lane's ``scan_in`` to a top ``scan_in`` port, while the stitch put the top segment in front of the lane chain. The 16 lane scan inputs were then driven from the last flop of a top segment, which equivalence cannot match to the RTL, so the top ended OPEN on equivalence and the RTL match although its logic was equal.
     - medium
     - Each core chain runs from its ``scan_in`` port through the lane chain, then through the top segment, to its ``scan_out`` port (``flow/top/stitch.tcl``). The floorplan check fails a lane scan input that no ``scan_in`` port feeds, and the chain trace of the shift simulation fails a chain with top flops ahead of its lane chain. Both were seen to fail on the routed top of run G.
     - The top's whole sign-off runs with equivalence and the RTL match passing on every lane input (run records "Base revision, one clean sign-off run" and "Top ECO and the final revision"), and ``make scan-shift`` through every chain in the new order in both revisions (run record "Scan shift and reset X check on the final netlists").
   * - U1
     - Union mode descends with the present operands only, which the plan gave to the core alone. Depth 2, mask 4'b0011, operand 0 holding 1 and 5 with the children {10} and {20}, operand 1 holding 5 with the child {20, 30}: the model gives (10, 4'b0001), (20, 4'b0011), (30, 4'b0010), while a sequencer that returns as in intersect mode gives (10, 4'b0001), (20, 4'b0001) and loses 30.
     - high
     - Each level has an operand set, the presence mask of the step that descended into it, kept in the sequencer (8 levels of 4 bits) and restored on return. Present heads move on by one entry after the return and absent heads stay. No run of an absent operand is read.
     - Lane run ``+case=union_operands`` (final revision), with the directed walk above, a depth-3 walk whose present set changes at every level, and every mask of two to four operands at depth 2 and 3. That no run of an absent operand is requested is not checked by the testbench, which checks only that reads fall inside the image.
   * - U2
     - A union level ends only when every operand is exhausted, while the base lane ends a level when any operand is, skips it when any fiber is empty and waits for a valid head in every window. Operand 0 empty and operand 1 {3, 4} would emit nothing, {0} against 0 to 199 only one tuple, and a stale head in an emptied window could take part in the minimum.
     - high
     - The minimum and the presence mask are taken over live heads only, a union level ends when no head is live and is skipped only when every fiber of its set is empty, and runs are refilled for live operands only.
     - Lane run ``+case=union_operands`` and ``+case=union_random``, with empty operands at each level, a fiber of one entry against 200 entries across a run boundary, and the stale-head case.
   * - U3
     - Union cases could not be run as written, because the testbench reads only ``tests/cases``, and the committed cases held five union tasks, four of them with one operand. The generator allowed union walks the fewer steps of a galloping walk.
     - high
     - The final revision has its own cases (``union_*``) in ``tests/cases``, written by ``model/make_cases.py`` with union mode, with twins of the base cases that hold an opcode-1 task. A union walk moves every head by at most one entry, so its steps must equal the model's, and no probe may be lost.
     - Lane runs ``+case=union_operands``, ``+case=union_random``, ``+case=union_reset`` and ``+case=union_throughput``, and top runs of the twins, all with ``+union``.
   * - U4
     - The specification bounded the block at 2.0 steps per cycle when every step emits, while the block's figure adds four lanes' figures over their own counted cycles (the base ``+test=r2`` reads 3.46 while 1.02 tuples per cycle leave the port). A union walk whose shorter operand ends early had its tail left uncounted.
     - medium
     - The bound is stated in tuples per cycle at the port. A union cycle is counted over the live heads only.
     - Top run ``+test=r2``, with at most two slots per beat, and lane run ``+case=union_throughput`` at exactly 1.0 step per counted cycle. The counting over live heads is seen only through that figure, with no check of its own.
   * - U5
     - A base block answers a union task as a reserved task, with only its end-only slot, which software cannot tell from a union of empty fibers, because ``ID`` reads the same in both revisions.
     - low
     - The integration notes tell software to take the revision from the chip's identification or to check ``TASKS_RESERVED`` after its first union task.
     - Top run ``+test=r6`` of the base revision counts the opcode-1 task in ``TASKS_RESERVED``. The status bit is not checked apart from the other reserved tasks.
   * - U6
     - A union workload averaging 1.74 slots per cycle at the port still failed 1.0 on the union lane, because the merge takes at most one slot of a lane per cycle, and a lane that emits on every step cannot make up a cycle in which another lane was served.
     - medium
     - The specification states the bound per lane and per cycle, not only on average, and the sustained union workload keeps the union walks' leaf fibers to eight entries, so that the lane's queue drains while it descends.
     - Top run ``+test=workload +case=union_workload`` (final revision and 1 GHz grade), two union tasks of eight, at 1.0 step per counted cycle on every lane.
   * - G1
     - At the base top, ``clk_cfg`` reaches its registers at about 152 ps and ``clk_core`` at about 377 ps, so the path from the register interface into the core registers has about 198 ps of setup credit and pays for the same skew with hold buffers. At 1.000 ns that path reads about -149 ps flat, and balancing the two trees was thought to gain only about 21 ps.
     - high
     - The plan counts no skew as margin: the path's own logic must fit, and a multicycle relation between the two clocks would need a written reason and an assertion in the RTL. Timed at 1.000 ns, the release top's path was -171 ps, of which about 800 ps at SS were some 20 hold buffers padding the skew; its own logic is about 330 ps. The grade's top balances ``clk_cfg`` with ``clk_core`` right after the tree (``flow/top/balance.tcl``: in run GT4, 7 buffers at the root took the mean arrival of its registers from 205.5 to 373.4 ps against 364.4 ps), which removes the cause of those hold buffers (1,284 on these paths in release 1.0, 52 in the grade's routed top), and the path's budget counts no credit. No multicycle path is used.
     - The sign-off of ``fiber_walker_1g`` (its slack check at SS) and the flat timing at SS of the grade's layouts (``make handoff-figures`` with the grade's settings): +12.3 ps flat at SS in run GT4.
   * - G2
     - The base lane's +37.0 ps path runs from a segment buffer's read data into the galloping unit's probe registers, about 240 ps of it the SRAM's access time with its derate, so at 1.000 ns it reads about -139 ps, and the plan gave threshold, size and RTL work to the loop alone.
     - high
     - The speed grade document gives both lane paths their own budgets and allows the probe a further cycle within its 5-cycle verdict. Synthesized and placed at 1.000 ns with repair at SS, scan flops, clock gates, derates and uncertainty in, the final revision's lane met every budget with no RTL change (worst +19.4 ps, on the sequencer's writes into the position stack), so the probe keeps its pipeline.
     - The placement of ``walker_lane_1g`` (run record "The 1 GHz grade") and its sign-off, SIGNOFF PASS with +57.7 ps of setup at SS.
   * - G3
     - The worst path through a lane pin of the final top has +84.3 ps at 850 MHz, so it fails by about 92 ps at 1.000 ns, and deriving the lane budgets again moves time without creating it.
     - medium
     - Every path under 176 ps of slack at 850 MHz has its source of margin in the speed grade document, and the floorplan document splits each port's 176 ps between lane and top in the lane port budgets at 1 GHz, from a flat reading of release 1.0 at the grade's periods (worst: ``tuple_valid`` into the merge's entry clock gate, -92 ps). The lane signs off against those budgets.
     - Flat timing with the crossing figures at SS and FF on the grade's layouts (``make handoff-figures`` with the grade's settings): in run GT4, +148.9 ps of setup and +87.7 ps of hold at SS and +36.8 ps of hold at FF on the worst paths through a lane pin; before routing, every group of lane pins read positive on the placed top with the lane's views (run record "The 1 GHz grade"). The split itself was read only through each group's worst path.
   * - G4
     - The release's mutation run of the final top kept ``intersect_core`` line 67 (``active`` stuck at 1), caught only by walks added after the release, and preparing compares from registered state would carry the same risk of a stale head of an absent operand.
     - medium
     - The lock holds the benches and cases as of the release record, with those walks; tests may be added as new cases, and none is changed or removed. The grade changes no lane RTL, so no compare is prepared from registered state; its one RTL change is in the top's read port.
     - The mutation runs of ``walker_lane_1g`` and ``fiber_walker_1g`` in their sign-offs.
   * - G5
     - With A = {1, 2, 3, 10} and B = {10}, A jumps three entries in one step, so a loop that prepares the next compares from registered state meets an entry that was no head; preparing every pair takes about 437 um2 of flops alone, against about 380 um2 left below 54% utilization, and preparing only some pairs costs a counted cycle.
     - medium
     - The plan sets the area limit and the rule that no jump of two or more entries costs a counted cycle, and leaves the structure to the design. The loop met its budget at 1.000 ns by threshold and size alone, with its structure unchanged, so every step still takes one counted cycle whatever its jump.
     - The lane's throughput runs (``bench_lane_steps_per_cycle`` of ``walker_lane_1g``, 1.0) and the utilization script on the grade's lane (50.28%, at most 54%).
   * - H1
     - One lane clock pin clocks the lane's launching and capturing port registers alike. Delaying it by some 15 to 19 ps to drop the buffers on the lane outputs into the top's registers costs that much setup on the tightest lane-pin path (``tuple_valid`` into the merge's entry clock gate, +84.3 ps at 850 MHz), that much hold on every path into the lane, and moves the flat budgets' reference by about 0.72 of it, which spends the flat hold margins of +10.7 to +14.1 ps. The final top has no clock tree stage of its own.
     - high
     - The step is dropped. The lane clock pins keep their arrival, and the lane-output group is traced and counted only (``scripts/hold_count.tcl``, groups ``lane_outputs``).
     - The count per group of every top (``make hold-count``): 1,172 buffers in the base top of release 1.1, 0 in the base top of run R2 after its clock tree stage (record "Hold-buffer and power recovery"). In the release run of 1.2 (commit 5124ef1) the base top holds 425 such buffers once routed (1,172 in release 1.1), and the flat figures (``make handoff-figures``) keep their margins with the lane clock pins unchanged: setup at SS +48.8 ps, hold at SS +45.5 ps and at FF +16.8 ps, through a lane pin +144.5, +102.7 and +39.2 ps (run record "Release run of 1.2").
   * - H2
     - At FF an SLVT ``SDFHx1`` launching into a neighbour's scan input on the same leaf keeps about 12 ps of hold slack with the early derate and 8 ps of uncertainty, under the 15 ps margin of the hold repair, so a threshold recovery after that repair would leave its buffers in.
     - medium
     - Release 1.1 was counted first. The zero-skew shift slack at FF is 22.6 ps for an RVT ``SDFHx1``, 15.8 ps for an LVT one (13.7 ps into an SLVT capture) and 9.9 ps for an SLVT one (11.9 ps with 1.44 fF of wire, against the review's 12.8 ps), so the clock tree stage turns every LVT and SLVT flop that launches into a scan input to RVT before the hold repair, where 30 ps of setup slack at its data input and output allow it (``flow/cts.tcl``). The threshold recovery after the repair moves logic cells only, and the hold buffers that it leaves with 35 ps of slack come out.
     - The count of release 1.1 and of each later run, scan flops by threshold and drive and the scan group (``make hold-count``, ``make hold-count-cts``): in run R2, 83, 81 and 87 flops of the three lanes and 71 and 110 of the base and 1 GHz tops turned RVT, and the scan group after the clock tree stage fell from 1,404 to 7 in the base lane and from 2,791 to 19 in the base top.
   * - H3
     - The base top's ``clk_cfg`` registers sit at about 150 ps at SS and at about 365 ps once balanced with ``clk_core``. The integration notes have the chip deliver each clock against the view's insertion delay, so a chip built on release 1.0's views would see the ``cfg_`` outputs about 210 ps later.
     - medium
     - The integration notes give the balancing of ``clk_cfg`` in both 850 MHz revisions as a change of release 1.2, with the insertion delay per clock before and after.
     - The hand-off views' insertion delays (``make handoff-figures``) and each hand-off SDC read alone (``make handoff-check``) in the release run of 1.2 (commit 5124ef1): ``clk_cfg``'s latest arrival at the base top's registers is 415.0 ps at SS and 237.1 ps at FF (mean 388.2 and 221.6 ps) against 172.5 and 95.2 ps in releases 1.0 and 1.1, and every hand-off SDC of the six configurations reads alone (run record "Release run of 1.2", section "Insertion delay per clock"); the integration notes give the change. In run R2 the balance took ``clk_cfg``'s mean arrival at SS from 123.9 to 391.2 ps with 11 buffers, against 389.4 ps for ``clk_core``.
   * - H4
     - The group of core registers into the cache banks' inputs holds 1,796 buffers in the base top and 730 in the 1 GHz top, with the same 50 ps SRAM hold, and the fall was not traced. Keeping the whole group as the SRAM's own hold leaves about 1,000 buffers per 850 MHz top outside the recovery.
     - medium
     - The count traces the group. In release 1.1, 1,086 of the base top's 1,796 are explained by skew and 710 by the SRAM's own hold. The cause is on the capture side: the clock tree stage gave each bank a leaf-sized buffer beside the nearest leaf reached through buffers alone, and with the fill registers behind their clock gate that leaf stood up to 78 um from the bank, so the bank's clock came some 90 ps after the registers that write it. The buffer now stands at the bank's clock pin and is the tree's largest (``flow/cts.tcl``). Of three trials on one stitched base top, a leaf-sized buffer at the pin left 1,372 buffers in the group, a tap one level higher in the tree 1,313 and the largest buffer at the pin 1,099, against 1,975 with the old buffer.
     - The count per group with its trace of the bank inputs, in release 1.1 and in each run (``make hold-count``, ``make hold-count-cts``): in run R2 the base top holds 1,110 in the group after its clock tree stage, 817 of them explained by the SRAM's own hold and 293 by skew. The skew that stays gives the bank address paths their setup (bank 1's ``addr_in`` at +17.5 ps in trial A) and was kept.
   * - H5
     - The plan gave the scan group at 5,829 of the base top's 12,676 buffers (46%) and 5,996 of the 1 GHz top's 9,626, with no count per group in the lanes.
     - low
     - The plan gives the counts per level, and the lanes' baseline is the count of release 1.1: 1,578 of 2,915 in the base lane, 1,597 of 2,819 in the final lane and 1,838 of 3,325 in the 1 GHz lane.
     - The count of release 1.1 (``make hold-count`` with ``COUNT_BUILD`` on its build), in the record "Hold-buffer and power recovery".
