Lane pins clear of the straps, and the ECO stage
================================================

The lane's pins were placed before the supply straps, and the route stage then moved 56 of them off the M5 straps. The pin stage now keeps every pin 0.2 um clear of each VDD and VSS pair, writes the positions to the committed pin file that both revisions read, and the route stage stops on a pin beside a strap instead of moving it. The lane was rebuilt from the pin stage with the RTL of commit e48ea40.

The first whole run on it (run B) failed ``drc`` on one marker beyond stock::

    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (60.45, 44.42) in walker_lane; stock blocks have none

The router had drawn two 7 nm M1 patches beside the M1 pin of an OAI21x1, which widened the pin at the cell's own V0. The router now keeps off M1 at both levels (its bottom layer is M2), and the lane routes with no M1 wire at all. Run C on that layout passed every check, with the lane's cells at 50.01% of the core less the macros (4,338.4 um2), where the plan's own figure allows 50%.

The ECO stage on the routed database then takes out hold buffers whose paths keep 45 ps of hold slack on the extracted wires, one at a time with the slacks read again after each, and routes their nets again incrementally. It took out 45 buffers (4.01 um2), and run E, with ``--record``, passed every check::

    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS walker_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All three runs were made in copies of the checkout beside the locked limits, and ``lock`` passed in each.

=============================  ===================  ==============  ==============  ==============
Figure                         lane_stacked_macros  Run B           Run C           Run E (ECO)
=============================  ===================  ==============  ==============  ==============
verdict                        PASS                 FAIL (drc)      PASS            PASS
setup slack at SS              +41.7 ps             +37.5 ps        +35.8 ps        +35.8 ps
hold slack at FF               +12.4 ps             +13.4 ps        +12.5 ps        +12.5 ps
static IR drop                 0.30%                0.45%           0.45%           0.45%
power                          26.95 mW             27.02 mW        27.03 mW        27.03 mW
placed cells                   28,966               29,365          29,365          29,321
cell area                      --                   4,338.4 um2     4,338.4 um2     4,334.5 um2
utilization as planned         49.4%                --              50.01%          49.97%
clock skew at the registers    10.9 ps              13.7 ps         15.1 ps         15.1 ps
markers beyond stock           0                    1               0               0
=============================  ===================  ==============  ==============  ==============

Utilization as planned is read by ``make handoff-layout``. Not judged by these runs: the deck's other 84 windows of the lane's 120 (the draw is the command's).
