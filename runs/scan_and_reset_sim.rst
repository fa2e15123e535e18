Scan shift and reset X check on the final netlists
==================================================

The chains now run in the RTL's order (review finding L1): core chain ``4n + c`` enters lane ``n`` chain ``c`` from its ``scan_in`` port, and the top's own flops follow. Both revisions were simulated again on the netlists of the run record "Top ECO and the final revision", with ``make scan-shift xcheck`` for the base revision and the same targets with ``SCAN_SIM_LANE`` set to the final lane's netlist for the final revision. Every chain and every reset check passed:

::

    walker_lane: scan shift passed, 4 chains, 4540 scan flops
    fiber_walker: scan shift passed, 18 chains, 26474 scan flops
    walker_lane: scan shift passed, 4 chains, 4608 scan flops         (final revision)
    fiber_walker: scan shift passed, 18 chains, 26746 scan flops      (final revision)
    walker_lane: reset X check passed, 440 samples over 40 cycles, no control output unknown
    fiber_walker: reset X check passed, 585 samples over 48 cycles, no control output unknown

========  =====  =====  ============  ======  ==============  ==============================================
Revision  Level  Chain  Clock         Length  Polarity        Made of
========  =====  =====  ============  ======  ==============  ==============================================
base      lane   0-3    ``clk_core``  1,135   inverts         lane flops only
base      top    0      ``clk_core``  1,583   inverts         lane 0 chain 0, then 448 top flops
base      top    1-15   ``clk_core``  1,584   keeps polarity  lane ``n`` chain ``c``, then 449 top flops
final     lane   0-3    ``clk_core``  1,152   keeps polarity  lane flops only
final     top    0      ``clk_core``  1,600   keeps polarity  lane 0 chain 0, then 448 top flops
final     top    1-15   ``clk_core``  1,601   inverts         lane ``n`` chain ``c``, then 449 top flops
both      top    16     ``clk_cfg``   105     inverts         top flops only
both      top    17     ``clk_noc``   1,026   keeps polarity  top flops only
========  =====  =====  ============  ======  ==============  ==============================================

The chain trace now also fails a chain whose top flops lie ahead of its lane chain. On the netlist of the earlier order (run G of "Top, fourth routed sign-off") it reported ``FAIL  chain 0 holds 448 own flops ahead of u_lane0 chain 0, whose scan input the RTL connects to scan_in[0]`` and the same for chains 1 to 15.

The self-tests were run again on release 1.1's final netlists of the base revision, with ``SCAN_SIM_TOP`` and ``SCAN_SIM_LANE`` set to them. ``make scan-selftest`` now also traces a copy of the top in the earlier order on one chain, written by ``scripts/netlist_sim.py break --segment-first 5``, in which ``scan_in[5]`` feeds the top segment, the segment's last flop feeds lane 1 chain 1, and that chain feeds the buffer to ``scan_out[5]``. The intact top traced clean and the copy failed with::

    FAIL  chain 5 holds 449 own flops ahead of u_lane1 chain 1, whose scan input the RTL connects to scan_in[5]

Note that the copy passes the shift simulation (``fiber_walker: scan shift passed, 18 chains, 26474 scan flops``), because its lengths and polarities are those of the intact top. The other cases of ``make scan-selftest`` failed as listed below, except that the top with the cut lane now measures 1,016 flops on chains 2, 6, 10 and 14, because the 449 top flops now follow the cut. ``make xcheck-selftest`` was not run again.

The rest of this record describes the first simulation, in the earlier order.

Earlier order
-------------

Both levels were simulated at gate level on the final netlists that the hand-off figures were measured on (lane ``ebf73510b679``, top ``cbda287ec100``, the first digits of SHA-256), with no rebuild::

    make scan-shift xcheck scan-selftest xcheck-selftest

The simulator runs in four states from an all-X start, with the kit's behavioural cell models and their specify blocks off, so every cell is zero delay. The kit models its cells at the RVT threshold only, so ``scripts/netlist_sim.py flavours`` writes each LVT and SLVT cell as a shell around the RVT model of the same name. The SRAMs are the models in ``tb/macros``, and the clock gate is the kit's own ``ICGx1`` model, so ``tb/macros/ICGx1_ASAP7_75t_R.sv`` is not read. At the top the lane's final netlist is the ``walker_lane`` module. One run of all four targets took about two minutes on two threads.

Scan shift
----------

``scripts/netlist_sim.py chains`` follows every chain back from its ``scan_out`` through buffers, inverters and scan flops (QN to SI), and at the top through the lane instances, until it reaches ``scan_in`` of the same index. It fails on a chain that is tied off, meets an undriven net or other logic, or has more than one clock, and on a scan flop that lies on no chain or on two. Its lengths and polarities are passed to the testbench, which holds ``scan_en`` (and ``test_mode`` at the top) high and clocks each chain on its own clock at 100 MHz. ``clk_cfg`` runs at half that rate with its rising edges on those of ``clk_core``, and ``clk_noc`` runs at 77 MHz with its own phase. Each chain gets its own random bits, one per cycle for its length plus 128. Since every flop starts unknown, a chain's output stays unknown until the first driven bit has passed every flop, and the first known output measures the chain's length. The testbench fails when that length differs from the netlist's, when any of the 128 bits after it differs from the bit driven that many cycles earlier (inverted for an odd length), or when the measured lengths do not add up to the netlist's scan flops.

=====  =====  ============  ======  ==============  =============================================
Level  Chain  Clock         Length  Polarity        Made of
=====  =====  ============  ======  ==============  =============================================
lane   0-3    ``clk_core``  1,135   inverts         lane flops only
top    0      ``clk_core``  1,583   inverts         448 top flops, then lane 0 chain 0
top    1-15   ``clk_core``  1,584   keeps polarity  449 top flops, then lane ``n`` chain ``c``
top    16     ``clk_cfg``   105     inverts         top flops only
top    17     ``clk_noc``   1,026   keeps polarity  top flops only
=====  =====  ============  ======  ==============  =============================================

The lane's chains hold all of its 4,540 scan flops. The top's 18 chains hold 26,474, its own 8,314 and 4 times 4,540 in the lanes. Core chain ``4n + c`` passes through lane ``n`` chain ``c``. Every chain passed at both levels::

    walker_lane: scan shift passed, 4 chains, 4540 scan flops
    fiber_walker: scan shift passed, 18 chains, 26474 scan flops

Note that 16 of the 18 top chains have an even length and so keep their polarity. The testbench follows the parity of each chain's length, and the integration notes (section "Test") give the polarity of each chain.

Reset X check
-------------

The outputs were judged after each level's reset, from an all-X start with ``scan_en`` and ``test_mode`` low, every valid low and every ready high. The lane holds ``rst_n`` low for 8 cycles. The top holds ``rst_core_n`` and ``rst_cfg_n`` low for 16 ``clk_core`` cycles, and ``clk_noc`` runs at 1 GHz throughout. From the release on, each output was sampled on the falling edge of its own clock, for 40 cycles in the lane and 48 ``clk_core`` cycles at the top.

=====  ======================================================================================  ======
Level  Outputs judged                                                                          Result
=====  ======================================================================================  ======
lane   ``task_ready``, ``tuple_valid``, ``seg_req_valid``, ``ctl_walks``, ``ctl_task_done``,   pass
       ``ctl_task_reserved``, ``ctl_step``, ``ctl_counted``, ``ctl_lost_window``,
       ``ctl_lost_probe``, ``ctl_lost_emit``
top    ``task_tready``, ``tuple_tvalid``, ``mem_arvalid``, ``mem_rready``, ``mem_arlen``,      pass
       ``mem_arsize``, ``mem_arburst``, ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``,
       ``cfg_bresp``, ``cfg_arready``, ``cfg_rvalid``, ``cfg_rresp``, ``cfg_irq``,
       ``noc_out_valid``
=====  ======================================================================================  ======

No judged output was unknown in any sample (440 in the lane, 585 at the top). The data outputs, which carry meaning only with their valid, were not judged. At the end of the run they were still partly unknown, as was expected, since their valids stayed low:

=====  ==============================================================================  ============
Level  Output                                                                          Unknown bits
=====  ==============================================================================  ============
lane   ``tuple_data``                                                                  173 of 192
lane   ``seg_req_operand``, ``seg_req_level``, ``seg_req_pos``, ``seg_req_count``      all
lane   ``scan_out``                                                                    3 of 4
top    ``tuple_tdata``                                                                 346 of 384
top    ``mem_arid``, ``cfg_rdata``                                                     all
top    ``mem_araddr``                                                                  31 of 40
top    ``noc_out_data``                                                                0 of 512
top    ``scan_out``                                                                    13 of 18
=====  ==============================================================================  ============

Failures on bad inputs
----------------------

Every run below must fail for ``make scan-selftest`` or ``make xcheck-selftest`` to pass, and each did.

=================================================================  ==================================================================================
Bad input                                                          Message
=================================================================  ==================================================================================
lane copy, SI of the middle flop of chain 2 tied to 0, traced      ``FAIL  chain 2 is tied to 1'b0 after 568 flops``
the same copy shifted, with the intact lane's lengths              ``chain 2: measured length 567, the netlist has 1135``
intact lane, chain 1 given as keeping its polarity                 ``chain 1: every bit has the wrong polarity after 1135 flops, which should keep polarity``
intact lane, chain 3 given one flop longer                         ``chain 3: measured length 1135, the netlist has 1136``
top traced with the cut lane                                       ``FAIL  walker_lane: chain 2 is tied to 1'b0 after 568 flops``
top shifted with the cut lane, with the intact lengths             ``chain 2: measured length 567, the netlist has 1584`` (and chains 6, 10 and 14)
lane with ``rst_n`` never asserted                                 ``walker_lane: reset X check FAILED, 10 control outputs unknown``
lane copy whose ``task_ready`` port buffer reads an undriven net   ``walker_lane: task_ready unknown in 40 samples, first at cycle 0``
top with both resets never asserted                                ``fiber_walker: reset X check FAILED, 13 control outputs unknown``
=================================================================  ==================================================================================

Without a reset, only ``ctl_task_reserved`` of the lane's judged outputs became known, and at the top ``mem_rready`` and ``noc_out_valid`` became known within a cycle, while the other 13 stayed unknown.

Not checked
-----------

The simulations are zero delay, so they say nothing about shift timing, which is left to the shift mode of the sign-off command. Capture (``scan_en`` low with a loaded pattern) was not simulated, and neither were ``test_mode`` low during shift or a shift of the RTL. The LVT and SLVT cells run on the RVT models, so a cell whose function differed between thresholds would go unseen. One seed was run. The reset X check judges the outputs only from the release of the reset on, with idle inputs and every ready high, and does not cover a reset in mid-traffic, which the block's testbench covers on RTL. The data outputs listed above were not judged. The testbenches were run in this simulator only, not in Verilator. The final revision was not simulated, because its layout does not exist yet.
