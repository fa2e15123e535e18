Lane, routed sign-off on one snapshot
=====================================

The lane was rebuilt from synthesis to GDS with the port buffers and the SRAM clock buffers, and the whole sign-off ran on a copy of the checkout in which the sources, the synthesized netlist, the final DEF and the GDS were taken together. Two such runs were made. The first (core of 1,760 sites) failed only ``structure``, on the 19 constant bits of ``tuple_data`` that the configuration has since allowed, and ``routing``. The second, on the outline of 1,820 sites and with the locked files beside the copy, ended as follows::

    OPEN  routing      4 of 5 items passed, 1400 s
    SIGNOFF OPEN walker_lane (not signed off): 27 passed; open: routing

The same layout, run once more in the checkout itself after its figures had been recorded, gave the same verdict with 28 checks passed, ``record`` among them.

Equivalence and the RTL comparison passed, since the netlist and the layout belong to the same RTL. ``routing`` keeps the three markers at the stacked SRAMs, which stand in the pending list::

    fail rules/Metal_Spacing/M4: 3 in build/signoff/walker_lane/routing/violations.txt:
      _04541_ and inst:u_sequencer.u_stack.u_ram at 17.309 47.400 um,
      _04605_ and inst:g_operand[0].u_buffer.u_ram.u_ram at 17.248 69.000 um,
      _04733_ and inst:g_operand[2].u_buffer.u_ram.u_ram at 82.112 69.000 um

A trial on a scratch copy of the macro script, with one row (0.27 um) between each SRAM and the macro below it and nothing else changed, routed with no marker. The macro placement belongs to the floorplan stage, so the markers stay open until that stage takes the gap.

Some report lines of the second run::

    slack setup/func/SS pass 0.044928 ns, g_operand[1].u_buffer.u_ram.u_ram/rd_out[1] to g_operand[1].u_gallop.probe_point[8]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk_core pass 0.010359 ns (at most 0.0588); 0 of 1983 port registers over
    clocks slew/func/TT pass 34.919 ps (at most 60); 0 of 4540 pins over
    electrical slew/func/SS pass 0 pins over; worst _32371_/B1 0.216 ns (at most 0.32)

==========================  ===============  ===============
Figure                      First routed     Second snapshot
==========================  ===============  ===============
registers                   4,242            4,540
placed cells                25,747           29,013
setup slack, SS             +39.8 ps         +44.9 ps
hold slack, FF / SS         +11.7 / +27.5    +12.6 / +30.8
clock latency, SS           240 ps           236 ps
clock skew                  36.8 ps          17.8 ps
port skew, SS               19.1 ps          10.4 ps
clock slew, TT              79.3 ps          34.9 ps
IR drop                     0.28 %           0.30 %
router markers              3                3
failing or open checks      6                1
==========================  ===============  ===============

About 3,000 hold buffers are placed, most of them on the scan shift paths, where each flop's output feeds its neighbour's scan input. The SRAM figures rest on typical-only views and are estimates. The routed picture is ``walker_lane_routed.png``.
