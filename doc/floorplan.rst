Floorplan
=========

The block is one row of four hardened lanes across the middle of the die, with the fiber cache in a band to the north and the dispatch, merge and register logic in a band to the south. Data enters at the south pins, rises into the lanes, goes north to the cache for fiber segments, and returns south to the tuple pins. Every size below is set in the settings file of its level (``flow/top/settings.tcl`` and ``flow/lane/settings.tcl``), which the layout scripts read and the floorplan check holds to the figures of this document.

All sizes are in micrometres. A placement row is 0.27 um tall and a site 0.054 um wide.

Top level
---------

======================  =================  ===============================================
Item                    Size               Note
======================  =================  ===============================================
Die                     443.88 x 210.60    8,200 sites by 776 rows, 0.54 margin
Core                    442.80 x 209.52
South band              37.8 tall          dispatch, merge, registers, reset synchronizers
Lane row                119.88 tall        four lanes, bottom edge 37.8 above the core
North band              about 52 tall      cache banks, crossbar, refill
Channels between lanes  10.0 (at most 12)  NoC stages in two of them
Side margins            about 7.7          rows with taps only
======================  =================  ===============================================

The four lanes stand in one row in the order of their index from west to east (``u_lane0`` to ``u_lane3``), all in R0, centred on the die. The macro placer puts them on its legal grid, so the three channels come to 9.98 to 10.03 um. Rows in the channels and side margins are cut 2 um away from each lane.

The eight cache banks (``fakeram_256x64``, 16.72 x 42.0) stand flush with the north edge of the core in four back-to-back pairs, centred under the ``mem_`` pins. In each pair the west bank is in R0 and the east bank in MY, so both turn their pin side (the left edge of the macro, M4) outwards into a 12 um gap, where the crossbar's bank ports and the refill's write path are placed. The cluster is 169.8 um wide and leaves about 120 um on each side for the crossbar's lane ports, the tags and the refill.

The two NoC pass-through stages are fenced (exclusive regions) into the channel between lanes 0 and 1 and the channel between lanes 2 and 3. Each stage then has about 100 um of wire before or after it and the port, which the NoC budget of 420 ps inside covers with a wide margin. The bus crosses above the lanes on M6 in the routing stage, where the lanes have no metal.

=====================================  =====  ====================
Pins                                   Edge   Range along the edge
=====================================  =====  ====================
``scan_*``, ``test_mode``              south  70 to 140
``task_*``                             south  140 to 203
``clk_core``, ``rst_core_n``           south  203 to 207
``tuple_*``                            south  207 to 290
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``  south  290 to 340
``mem_*``                              north  120 to 290
``noc_in_*``, ``clk_noc``              west   40 to 156, on M6
``noc_out_*``                          east   40 to 156, on M6
=====================================  =====  ====================

Signal pins on the north and south edges are on M5. The core clock and reset enter at the middle of the south edge, so that the one reset synchronizer of the core stands at equal distance from the four lanes. The pins were placed within these ranges by the base top's pin stage, and are kept, shape for shape, in the top's pin file (``flow/top/pin_placement.tcl``, made by ``make top-pin-file`` from that stage), which the pin stage of every top reads, so that the base top, the final revision's top and the 1 GHz grade's top have the same pins, and a change of the top's netlist moves none of them.

Lane
----

================  ==============  ================================================
Item              Size            Note
================  ==============  ================================================
Die               99.36 x 119.88  1,820 sites by 440 rows, 0.54 margin
Core              98.28 x 118.80  11,676 um2
Macros            3,001 um2       4 x ``fakeram7_128x64``, 1 x ``fakeram7_64x256``
Core less macros  8,675 um2
================  ==============  ================================================

The outline is fixed so that the base revision's final standard-cell area (without fill, decap and tap cells) is 50% of the core area less the macros, which is 4,338 um2. ``WINDOW_DEPTH`` is 10, the depth whose lane comes nearest 26,000 placed cells at the first placement with repair (see the run record "Window depth and lane outline"). The first routed lane, in a core of 1,760 sites, came to 4,291 um2 of cells, 51.8% of its 8,290 um2, because the clock tree and the hold buffers of the clock tree stage added 4.5 points to the 47.3% of the placement. The core was then widened to 1,820 sites, where the same cell area is 49.5%, and the first placement with repair comes to 46.1%. The plan expected the final revision to add about 8% of logic and to come to about 54% in the same outline. It measured 49.60% in run 1.0 (``runs/release_run.rst``), against 49.31% for the base lane: union mode added 0.7% of lane logic, because it reuses the intersect core's compares and the sequencer's level state and adds only the operand sets, the live-head minimum and their selects.

Every macro stands flush with a core edge, with its pin side turned to the logic it serves. The position stack (``fakeram7_64x256``, 33.25 x 46.8) is at the south-west corner in MY, facing east into the level sequencer, which sits between it and the task pins. Segment buffers 0 and 1 (``fakeram7_128x64``, 16.72 x 21.6) stand on top of it at the west edge in MY, and segment buffers 2 and 3 at the same height at the east edge in R0, each facing its galloping search unit and lookahead window. The intersect core takes the middle between the two pairs, and the tuple emitter the south-east quarter next to the tuple pins. Stacked macros in a column keep one row (0.27 um) apart, because an SRAM's lowest pin lies 0.048 um above its lower edge and the M4 obstruction of the macro below needs 0.072 um of spacing to the wire that reaches it. The rows cut 2 um from every macro leave no row piece between them.

==============================================  =====  ====================
Pins                                            Edge   Range along the edge
==============================================  =====  ====================
``task_*``                                      south  25.3 to 41.7
``ctl_*``, ``clk_core``, ``rst_n``, ``scan_*``  south  41.8 to 57.6
``tuple_*``                                     south  59.9 to 81.9
``seg_*``                                       north  16.6 to 82.0
==============================================  =====  ====================

Signal pins are on M5, where the top's router reaches them from the bands. Each pin stands at least 0.2 um clear of the M5 supply straps (a VDD and VSS pair every 5.4 um), so that the router reaches it beside the strap. The pin positions are kept in the lane's pin file (``flow/lane/pin_placement.tcl``, made by ``make lane-pin-file`` from the base revision's pin stage), which the pin stage reads for both revisions, so the final revision keeps the outline and every pin of the base. The route stage stops on any pin within three routing pitches of a strap.

Lane port budgets
-----------------

A lane's port budget is the delay outside the lane, counted from the mean clock arrival at its registers, as the top's floorplan gives it. What is left of the period (1,176 ps less 35 ps of setup uncertainty) is the lane's own. Each figure below covers a clock-to-output of 60 to 95 ps of an RVT scan flop at SS, the top's logic on the path, buffered wire at about 35 ps per 100 um on M4 and M5, and the 5% derate.

=================  ====  =======  ======  ========================================================
Ports              Dir   Outside  Inside  Derivation
=================  ====  =======  ======  ========================================================
``task_*``         in    350      791     dispatch register, lane choice (about 150), up to 180 um
``task_ready``     out   400      741     up to 180 um to dispatch, lane choice and its register
``tuple_*``        out   400      741     up to 180 um to merge, slot arbitration (about 250)
``tuple_ready``    in    350      791     merge register and fan-out to four lanes
``seg_req_*``      out   470      671     up to 150 um north, bank arbitration and address select
``seg_req_ready``  in    470      671     bank arbiter grant from the north band
``seg_rsp_*``      in    235      906     registered return path of the crossbar, up to 150 um
``ctl_*``          out   400      741     up to 200 um to the event counters and their increment
``rst_n``          in    350      791     one synchronizer for four lanes, 146 to 245 ps placed
``scan_*``         both  30%      70%     as at the top
=================  ====  =======  ======  ========================================================

The lane's own paths to these ports are short where the ports are registered (``seg_rsp_*`` goes straight into registers), so the larger share goes to the top where it drives or collects across the die. In shift mode every port takes 30% of the 10 ns period.

Lane port budgets at 1 GHz
--------------------------

At 1.000 ns the period less the setup uncertainty is 965 ps, 176 ps less than at 850 MHz, and the pins, macro places and top floorplan stay. Each port's 176 ps are split between lane and top from a flat reading of release 1.0's final top with its four final lanes, timed at the grade's periods at SS (run 1.0's databases): for the worst path through each group of lane pins, the time from its launching clock to the lane pin on the first side and from the pin to the capture on the other. The outside figure is the top's share counted from the mean clock arrival of the lane's registers, as at 850 MHz. The last two columns give the measured split and the flat slack at 1.000 ns of that release layout.

=================  ====  =======  ======  =============================  ===========  ====================================================================
Ports              Dir   Outside  Inside  Release, top / lane (ps)       Flat slack   Derivation
=================  ====  =======  ======  =============================  ===========  ====================================================================
``task_*``         in    420      545     700 / 167                      +0.4         the top's broadcast from dispatch to lane 3 runs through four BUFx2 that repair at 1.176 ns left; sized at 1.000 ns, 300 um of buffered wire and the register take about 400
``task_ready``     out   650      315     695 / 227                      +186         the lane drives its registered ready; the top's lane choice and its register take the rest
``tuple_*``        out   420      545     362 / 481                      -92          the top's share holds the merge's entry clock gates (83 ps of setup) and their early clock; the lane's share holds its registered reset into ``tuple_valid``
``tuple_ready``    in    350      615     349 / 525                      +68          as at 850 MHz
``seg_req_*``      out   470      495     494 / 425                      +170         as at 850 MHz
``seg_req_ready``  in    470      495     367 / 494                      +192         as at 850 MHz
``seg_rsp_*``      in    400      565     369 / 498                      +336         the crossbar's return registers are up to 150 um away; the lane registers the entries at once
``ctl_*``          out   250      715     217 (after the lane)           +53          the lane's status flags are registered; through ``task_*`` or ``tuple_ready`` the lane keeps 295 or 365 ps for its own logic (281 measured)
``rst_n``          in    350      615     353 / 520                      +329         as at 850 MHz
``scan_*``         both  30%      70%     --                             --           as at the top
=================  ====  =======  ======  =============================  ===========  ====================================================================

The lane side of the release lane, timed alone at 1.000 ns against these budgets, misses by 13 ps on ``task_valid`` into a context clock gate and by 11 ps on ``task_opcode`` through to ``ctl_task_reserved``; the lane's synthesis and repair at 1.000 ns are to take both. The top's share is over its budget on ``task_*`` (700 against 420), ``task_ready`` (695 against 650) and ``tuple_*`` (362, and 130 more from the gate's early clock, against 420), which the top's repair and clock tree at 1.000 ns are to take. The flat figure at each lane pin is read against this split on the placed top, before routing.

Power grid
----------

=====  ======  ==========================================================================
Level  Layer   Use
=====  ======  ==========================================================================
lane   M1, M2  rails on every row, 0.018 wide
lane   M3      straps 0.09 wide, pitch 10.8
lane   M5      straps 0.12 wide, pitch 5.4, over the SRAMs too; supply pins
top    M1, M2  rails on every row
top    M5      straps 0.12 wide, pitch 5.4, over the cache banks too
top    M6, M7  straps 0.288 wide, pitch 10.8, crossing the lanes' M5 pins; M7 supply pins
=====  ======  ==========================================================================

The SRAMs' supply pins are M4 stripes across the whole macro, so the M5 straps above them connect through V4 vias at every crossing. The M6 to M7 vias are spread to a cut pitch of 0.34 by 0.08, because the default arrays break the cut spacing of the kit's rules. The static drop limit of 3% per rail is split into 1% in the lane and 2% in the top.

Taps and rows
-------------

Taps (``TAPCELL_ASAP7_75t_R``) are placed every 25 um and as end caps of every row piece, so each cell has a tap within 30 um along its row. The stock insertion can leave a row piece shorter than 14 um without a tap (in the channels, the side margins and the gaps between bank pairs), so the tap stage checks every row piece and places a tap in the middle of any that has none.

Routing layers
--------------

Lane signals and clocks use M2 to M5, and the top's M2 to M7. The lane's abstract blocks M1 to M5 over the whole lane, so the top routes across it on M6 and M7 only.

Scan
----

After the power grid every flop (``DFFHQNx1`` to ``x3``) is swapped for the scan flop of the same drive and threshold (``SDFHx1`` to ``x3``), with SE on ``scan_en``. Both have only an inverted output, which feeds the next flop's scan input, so a chain inverts its data when it holds an odd number of flops. The chains are stitched on the placed and repaired database, before the clock tree (``flow/stitch.tcl``, and ``flow/top/stitch.tcl`` at the top), in clock tree order (``flow/scan_order.tcl``): the flops of one clock gate follow each other in a serpentine, gates take their turn from west to east, and each domain's order is cut into chain segments of equal count, each turned so that its ends lie nearest the pins that it joins. Once the tree stands, the clock tree stage puts the flops of each leaf buffer next to each other within every run of one gate, so a shift path changes branch only where its segment must. Between flops of one leaf an RVT flop keeps about 22 ps of hold slack at FF, against the 15 ps margin of the hold repair, so LVT and SLVT flops that launch into a scan input are turned RVT before that repair where their setup allows. Release 1.1 ordered the chains by location alone, in columns, and held 5,829 hold buffers on the base top's scan inputs, the clock tree order 184 (run R2 of the record "Hold-buffer and power recovery"). The lane has four chains, and the top eighteen: sixteen on ``clk_core``, one on ``clk_cfg`` and one on ``clk_noc``. A core chain keeps the connection of the RTL from its ``scan_in`` port into one lane chain, and its top segment follows the lane's ``scan_out`` and ends on a buffer that drives the top's ``scan_out`` port. Every lane input is then connected as in the RTL, so equivalence proves it. The scan swap keeps each flop in its group, so the NoC stage flops stay in their fences. No chain mixes clocks or ends on a synchronizer's first stage. The project's own gate-level shift simulation (``make scan-shift``, with ``make scan-selftest`` on broken copies) drives every chain of the routed netlists at both levels, and ``make xcheck`` holds the control outputs to known values after reset in a four-state simulation from X. Their results are in the run record "Scan shift and reset X check on the final netlists".

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF and the level's settings and holds them to this document: utilization (standard cells without fill, decap and taps over the core less the macros, at most 50% for the lane), macro orientation (R0 or MY), macros inside the die, apart and on their edge, no cell within 2 um of a macro, a tap within 30 um of every cell, pin edges and layers, routing layers of the settings, the scan swap, and the chains once they are stitched. ``make ci-floorplan`` runs it on the placed lane and once on ``tests/cases/floorplan_wrong_settings``, where it must fail. On the stitched layouts it traces every chain from its scan input or from a lane's scan output. A chain must keep one clock and must not end on the first stage of a reset synchronizer (``stage1_n``), and every scan input of a lane must come from a ``scan_in`` port. The last rule fails on the routed top of ``top_fourth_route``, whose segments still ran ahead of the lane chains (16 lane scan inputs). That check was seen to fail on a copy of the routed lane's DEF in which the last flop of chain 0 was renamed ``u_reset_core.stage1_n``. The placed top holds no chains yet, so ``make check-top`` cannot see their order. ``make check-top-selftest`` runs the check on the top's final DEF, where it must pass, and on a copy written by ``scripts/break_def.py`` in which chain 5 runs through its own flops before lane 1 chain 1, where ``scan:lane_inputs`` must fail. On release 1.1's final DEF the intact run passed and the copy failed with ``FAIL  scan:lane_inputs: 1 lane scan inputs not fed from a scan_in port ['u_lane1/scan_in[1]']``.
