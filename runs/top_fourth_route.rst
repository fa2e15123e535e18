Top, fourth routed sign-off
===========================

The top was built again on the lane of run E in "Lane pins clear of the straps, and the ECO stage", with the RTL frozen at commit e48ea40. Its placement, scan stitching and clock tree are unchanged in method. The router keeps off M1, as in the lane, and the top reroutes with no router marker. The flow's own report on extracted wires gives +39.3 ps of setup and +5.4 ps of hold, timed with the lane's Liberty view.

Two whole runs were made in copies of the checkout beside the locked limits, both at 12 to 14 cores. The first (run F, scripts of commit 1ae177d) found no DRC marker beyond those of stock blocks in all 198 windows that the deck draws, so the pending rows for ``drc`` and ``record`` were stale and failed as such. Its ``levels`` check found no run of the lane, because the lane's report was copied into the copy only after the run had begun. With those rows removed and the lane's report in place from the start, the second run (run G, commit ffa8d89, with ``--record``) ended::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 198 of the die's 990 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  ir           2 of 2 items passed
    OPEN  equiv        5 of 6 items passed
            fail macros: 16 of 1504 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], ...
    OPEN  rtl          4 of 6 items passed
            error registers: 12 of 8314 registers' next states are undecided, with differences elsewhere: ...
    SIGNOFF OPEN fiber_walker (not signed off): 27 passed; open: equiv, rtl

The two open checks stand on the rows of ``signoff/pending``. The lanes' scan inputs are fed by the end of each top segment, as the plan orders, and the command's ``[[inserted]]`` list takes top-level ports only. A trial with ``u_lane*/scan_in*`` in that list was refused again by version 1.6d ("matches no port of the final netlist"). With those 16 inputs unequal, the RTL match leaves 12 registers undecided, against 28 in the third run.

In run F, which found no lane report, each lane counted with no power of its own (57.2 mW for the block). In run G each lane counts with the 27.03 mW of its own run, as the command does for a hardened block.

=============================  ================  ===============
Figure                         Third run         Run G
=============================  ================  ===============
verdict                        FAIL              OPEN
setup slack at SS              +80.0 ps          +52.8 ps
hold slack at FF               +11.4 ps          +10.8 ps
static IR drop on VDD          1.67%             1.86%
total power                    165.5 mW          165.3 mW
placed cells (top only)        --                37,065
cells of both levels           --                115,854
clock skew at the registers    --                50.0 ps
DRC windows judged             27 of 181         198 of 198
markers beyond stock           92 (see below)    0
registers undecided (rtl)      28                12
=============================  ================  ===============

The third run's deck was stopped before it counted, and its 92 markers were read from the window reports, which also hold markers outside each window, where the window's copy of the layout is cut. The command counts only those that touch the window. Whether the 92 did was not established, and in run G the command counted none. The routed top is pictured in ``fiber_walker_routed.png``.

Not checked here: the deck's other 792 windows of the die (the draw is the command's), and the final revision.
