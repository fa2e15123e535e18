Hand-off figures of the routed levels
=====================================

The figures that the sign-off command leaves to the project were measured on the final files of the routed lane (written at 19:36) and of the routed top (written at 19:55, on the lane's routed views). The files were copied into ``build/handoff/inputs`` before the runs. The lane's final files were written again during the runs (a DEF dated 20:36), so the figures below belong to the earlier lane, which is also the one inside the measured top. The make targets were pointed at the copies::

    make handoff-figures handoff-selftest HANDOFF_LANE=build/handoff/inputs HANDOFF_TOP=build/handoff/inputs

The SHA-256 digests of the copies begin as follows.

======  ================  ================  ================
Level   DEF               Netlist           SPEF
======  ================  ================  ================
lane    ``f90b8c72086f``  ``f98f771357de``  ``5c7e54105c13``
top     ``b20461f68a66``  ``8df7068de7de``  ``5433c845870e``
======  ================  ================  ================

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA 3.1.0, one session per corner. It links the top's netlist with the lane's netlist, reads the top's SPEF and the lane's SPEF once for each copy at ``u_lane0`` to ``u_lane3``, and reads the top's functional constraints with propagated clocks. The top's constraints give the 10% SRAM derate to the cache banks only, so the session gives the lane's SRAMs the same derate as the lane's own constraints do. A top session took about 13 minutes with two threads and 3.7 GB. Of 61 drivers without parasitics, none has a load (unused adder carries and two dangling repair buffers), and every loaded net of the 155,000 cells is annotated.

The worst setup path of the flat design lies inside a lane, from a segment buffer SRAM to its galloping unit, and is the same in all four copies. The worst path across a lane boundary goes from the dispatcher into a lane's context registers::

    SS setup   +38.7 ps  u_lane0/g_operand[1].u_buffer.u_ram.u_ram -> u_lane0/g_operand[1].u_gallop.probe_point[8]$_DFFE_PP_
    SS setup  +148.9 ps  u_dispatch.task_root[108]$_DFF_P_ -> u_lane3/u_sequencer.g_context[1].root[108]$_DFF_P_
    FF hold    +11.7 ps  u_merge.g_lane[2].u_fifo.entry0_q[158]$_DFF_P_ -> u_merge.g_lane[2].u_fifo.entry1_q[138]$_DFF_P_
    FF hold    +43.6 ps  u_lane0/u_emitter.g_entry[2].position[80]$_DFF_P_ -> u_merge.g_lane[0].u_fifo.entry1_q[112]$_DFF_P_

The flow's own report of the top, timed with the lane's Liberty view, gives +72.2 ps of setup and +11.6 ps of hold on the same layout. The flat run finds the lane's inner path, which that view leaves out.

Utilization, SLVT share and clocks
----------------------------------

``scripts/handoff_figures.py`` takes utilization from the final DEF as the plan defines it, standard cells without fill, decap and taps over the core less the macros. The SLVT share counts the cells of each level's own netlist whose name ends in ``_SL``, with fill, decap and taps left out. The clock figures come from a short request that the script writes (``handoff_figures.py request``) and that each timer session runs. Insertion delay is the latest clock arrival at a rising-edge register of the clock, and port skew is the spread of the mean arrivals (early and late) at the registers that share a timed path with a port. The lane was timed alone with its own constraints and SPEF. The top's clock figures come from the flat sessions, so they include the registers inside the lanes.

=========================================  =======  ==============  ==============  =========
Figure                                     Level    SS              FF              Limit
=========================================  =======  ==============  ==============  =========
utilization                                lane     49.48 %                         50 %
utilization                                top      15.68 %                         none
SLVT share of cells (1,835 of 29,013)      lane     6.32 %                          32 %
SLVT share of cells (944 of 39,457)        top      2.39 %                          32 %
SLVT share, top and four lanes             block    5.33 %                          32 %
worst setup slack, flat                    top      +38.7 ps                        0
worst hold slack, flat                     top      +32.1 ps        +11.7 ps        0
setup slack through a lane pin, flat       top      +148.9 ps                       0
hold slack through a lane pin, flat        top      +109.5 ps       +43.6 ps        0
port skew, clk_core (1,983 registers)      lane     17.8 ps         14.4 ps         58.8 ps
insertion delay, clk_core                  lane     268.4 ps        155.5 ps        none
port skew, clk_core (846 registers)        top      18.2 ps         13.4 ps         58.8 ps
port skew, clk_cfg (102 registers)         top      3.0 ps          2.5 ps          117.6 ps
port skew, clk_noc (1,026 registers)       top      10.2 ps         12.0 ps         50.0 ps
insertion delay, clk_core                  top      427.7 ps        254.2 ps        none
insertion delay, clk_cfg                   top      167.0 ps        91.6 ps         none
insertion delay, clk_noc                   top      290.9 ps        188.8 ps        none
=========================================  =======  ==============  ==============  =========

The port skew limit is 5% of the clock's period, applied to the whole spread rather than to the distance from the mean. The specification gives no limit on insertion delay, so it is recorded only. At SS the lane registers of the flat top see 426.9 ps at the latest and 380.3 ps on average. Every figure on an SRAM path rests on the typical-only SRAM views and is an estimate.

Failures on bad inputs
----------------------

``make handoff-selftest`` passes when each of these fails: the lane's utilization against a limit of 40%, a copy of the lane netlist with every cell swapped to its SLVT flavour (100% SLVT), the lane's clock report against a skew limit of 0.1%, the same report cut after 100 lines (``report incomplete``), the flat slacks against a limit of +1,000 ps, and a lane session on a SPEF cut after 20 MB, where the timer stops with ``Error: 1670 ... syntax error``. A DEF cut after 3 MB also failed (``35284 placed components of 169384``), and so did a missing summary.

Not checked
-----------

The scan shift mode, the typical corner and setup at FF were not timed flat. The final revision was not measured, because its layout does not exist yet. The lane session reads the lane's constraints as written, with ``scan_en`` held at 0, while the flow's own reports leave ``scan_en`` free, so the lane's slacks here differ slightly from the flow's. In the flat session the port budgets count from the mean clock arrival over all registers, those in the lanes included, so the flat port paths are not the ones that the sign-off command times. Registers behind an output port are found by tracing enabled arcs back from the port, not by timed paths.
