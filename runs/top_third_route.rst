Top, third routed sign-off
==========================

The top was placed again on the floorplan of 8,200 sites, with the lane of 1,820 sites, and taken through the back end on the lane's views of 19:37. The sign-off read a copy of the checkout taken at 19:57 with the top's and the lane's built files, and the report of the lane's own run on the same lane GDS. Every group but ``drc`` ran as one call, and ``drc`` as a second call beside it, because the deck checks 181 windows of 10 um at the top and was stopped after 40 minutes with 27 of them done.

Timing, clocks and layout pass::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  sdc          24 of 24 items passed
    PASS  constrained  19 of 19 items passed
    PASS  power        5 of 5 items passed   (each walker_lane counts with the 26.98 mW of its own run)
    PASS  ir           2 of 2 items passed   (1.67 % on VDD and 1.63 % on VSS, at most 2 %)
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed   (no marker of the router's checker, no open or short)
    PASS  electrical   13 of 13 items passed
    PASS  placement, grid, macros, parasitics, corners, exceptions, gatesim, bench, coverage, design, size

The drop is read with each lane at the power of its own run, as the command does for a hardened block by default, and with the cache banks at 3 mW each. The whole block then draws 166 mW.

The checks that fail are not faults of the layout, except for ``drc``::

    FAIL  equiv        macros: 16 of 1504 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0] ...
    FAIL  rtl          macros: the same 16 lane scan inputs; registers: 28 of 8314 undecided
    OPEN  levels       walker_lane: build/signoff/walker_lane/report.json says OPEN
    ERROR record       runs/signoff.csv has no row for fiber_walker

The lane scan inputs are fed by the top segments of the chains, as the plan orders, and ``[[inserted]]`` names ports only (a trial with ``u_lane*/scan_in*`` there was refused: "matches no port of the final netlist"). ``structure`` (one constant slot bit, four unread address bits) and ``crossings`` (the reset entry for shift mode) failed on the configuration of 19:57 and pass on the one committed at 20:26, in a run of those two checks alone. ``mutants``, ``goals`` (4.0 steps per cycle for the block, 1.0 per lane) and ``gatesim`` pass.

In the windows that the deck finished, six rules that stock blocks keep are broken:

=================  =======  ===========================================================================
Rule               Markers  Where
=================  =======  ===========================================================================
GCUT.AUX.1         60       cell edges in the south band, such as x = 265.68 um between OR2x2 and BUFx2
M5.W.5             24       short M5 pieces of via stacks in the NoC channel (x = 110 to 113 um)
M4.W.5             4        short M4 pieces at the south band's edge
M6.W.5             2        a short M6 piece at the lower edge of lane 3
M1.A.1 and M3.A.1  1 each   small pieces of wire
=================  =======  ===========================================================================

The M4 to M6 pieces come from wires that the router takes straight from a pin to M6 or M7 (the NoC nets have M6 and M7 as their layers). The GCUT markers lie on the edge of a cell that abuts another, which the router does not touch. Both are open, with the deck's full pass.

=======================  =========  ========
Figure                   Run 2      Run 3
=======================  =========  ========
setup, extracted (flow)  +101.6 ps  +72.2 ps
hold, extracted (flow)   +3.9 ps    +11.6 ps
slack (sign-off)         pass       pass
router markers           0          0
IR drop                  not run    1.67 %
total power              not run    166 mW
=======================  =========  ========

Not finished in this session: ``drc`` over all its windows. The ``levels`` check stays open until the lane passes.
