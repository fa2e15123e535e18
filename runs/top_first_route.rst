Top, first routed sign-off
==========================

The placed top was taken through chain stitching, clock tree, routing, fill and GDS with the routed lane's views, and the whole sign-off was started on it. The run was stopped in the DRC deck, which had reached 14 of its windows after 25 minutes, once the lane's views had changed under it. Four faults of the layout had shown by then, and two more had been found by the flow on the way.

The scan swap creates each scan flop anew, and the new flops join no group, so the two NoC stages lost their fences and global placement spread them over the die. The worst stage 1 flop stood at the west edge, 420 um from its ``noc_out`` pin. The stitch stage now puts each NoC flop back into its fence at the height of its pin, takes the repair buffers off the NoC nets (3,505) and gives those nets M6 and M7. The buffers of the NoC ports join the fence too, because legalizing pushed them out of the channel and the wire around the lane cost 285 ps::

    noc_out_data[364]   port_buffer_951/Y  cap 82.5 fF  slew 642.7 ps    slack -285.4 ps
    after the fences    worst clk_noc end  noc_out_data[78]              slack +171.1 ps

A database keeps the abstract that it was made with. The routed abstract has pins that moved off the lane's M5 straps, but after a master swap the router still reached the placed pins, through the lane's straps, and left 727 markers along the lanes' north and south edges. The back end now starts from the placed DEF, read with the routed abstract, and the route then ends with no marker. That read drops the supply connection rules, so 1.9 million supply pins of later cells were open in the first run (``grid``). The read now adds them again.

The router's repair sharpened edges against crosstalk on 10,271 nets into and over the lanes, with 13,620 buffers. No sign-off limit asks for that, and it is now off.

The buffer on each port took the port's net and gave the port a new one. A netlist written from the DEF then joins the two nets by name, which failed ``structure`` (1,449 nets with fighting drivers, 676 loops, 773 undriven pins), ``equiv`` and ``rtl`` (668 outputs), and left a bench with circular logic for ``power`` and ``ir``. The port's own net now keeps the port's name.

Sign-off lines of the run::

    FAIL  slack        setup/func/SS: -0.058511 ns, u_dispatch.task_root[88]$_DFF_P_/QN to u_lane3/task_root[88]
    FAIL  electrical   slew/func/SS: 15 pins over; worst u_lane2/task_root[46] 0.3097 ns (at most 0.263)
    FAIL  lvs          gds/cells: walker_lane is not drawn as in its library
    PASS  placement, grid (after the fix above), macros, parasitics, corners, design, size, bench, coverage

The first three follow from the lane's views and GDS, which were written again at 18:55, three minutes after the run had started. The layout was rebuilt on those views (run 2).

=========================  ==============  ==============
Figure                     Run 1           Rebuilt
=========================  ==============  ==============
setup, extracted (flow)    +72.2 ps        +101.6 ps
hold, extracted (flow)     +7.9 ps         +3.9 ps
router markers             0               0
repair buffers, route      18              see run 2
hold buffers               about 6,700     about 6,700
=========================  ==============  ==============

Not checked in this run: DRC (stopped), routing, clocks, sdc, constrained, exceptions, power, ir, gatesim, levels and record. Not layout faults, and left to their owners: ``structure`` (37 constant outputs and 4 unread inputs not listed), ``crossings`` (the shift entry of the reset crossing matches nothing), ``mutants`` (the workload run fails on the RTL as Yosys reads it) and the lane scan inputs in ``equiv`` and ``rtl``.
