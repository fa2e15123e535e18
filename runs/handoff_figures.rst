Hand-off figures of the routed levels
=====================================

The figures that the sign-off command leaves to the project were measured on the final files of the lane of run E in "Lane pins clear of the straps, and the ECO stage" and of the top routed on that lane, the layout of ``top_fourth_route``. Both were read where the flow wrote them, with no rebuild during the runs::

    make handoff-figures handoff-selftest

The SHA-256 digests of the files read begin as follows.

======  ================  ================  ================
Level   DEF               Netlist           SPEF
======  ================  ================  ================
lane    ``8d9d5a130690``  ``ebf73510b679``  ``d66140dbe182``
top     ``3b329a4e7d8e``  ``cbda287ec100``  ``38a38a5f2657``
======  ================  ================  ================

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA 3.1.0, one session per corner. It links the top's netlist with the lane's netlist, reads the top's SPEF and the lane's SPEF once for each copy at ``u_lane0`` to ``u_lane3``, and reads the top's functional constraints with propagated clocks. The top's constraints give the 10% SRAM derate to the cache banks only, so the session gives the lane's SRAMs the same derate as the lane's own constraints do. A top session took about 13 minutes with four threads. Of 61 drivers without parasitics, none has a load (unused adder carries and two dangling repair buffers), and every loaded net of the 155,000 cells is annotated.

The worst setup path of the flat design lies inside a lane, from a segment buffer SRAM to its galloping unit, and is the same in all four copies. The worst path across a lane boundary goes from the dispatcher into the clock gate of a lane's context. The worst hold path is a NoC input into stage 0, and the worst hold path through a lane pin goes from a lane's emitter into the merge::

    SS setup   +31.4 ps  u_lane0/g_operand[1].u_buffer.u_ram.u_ram -> u_lane0/g_operand[1].u_gallop.probe_point[1]$_DFFE_PP_
    SS setup  +161.7 ps  u_dispatch.target_q[1]$_SDFFE_PP0P_ -> u_lane1/u_sequencer.g_context[6].u_context_gate.u_icg
    FF hold    +11.3 ps  noc_in_data[299] -> u_noc_stage0.data_q[299]$_DFF_P_
    FF hold    +43.4 ps  u_lane0/u_emitter.g_entry[3].position[38]$_DFF_P_ -> u_merge.g_lane[0].u_fifo.entry0_q[70]$_DFF_P_

The flow's own report of the top, timed with the lane's Liberty view, gives +39.3 ps of setup and +5.4 ps of hold on the same layout. The flat run finds the lane's inner path, which that view leaves out, and its hold figure counts the port budgets from the mean arrival over all registers, those in the lanes included.

Utilization, SLVT share and clocks
----------------------------------

``scripts/handoff_figures.py`` takes utilization from the final DEF as the plan defines it, standard cells without fill, decap and taps over the core less the macros. The SLVT share counts the cells of each level's own netlist whose name ends in ``_SL``, with fill, decap and taps left out. The clock figures come from a short request that the script writes (``handoff_figures.py request``) and that each timer session runs. Insertion delay is the latest clock arrival at a rising-edge register of the clock, and port skew is the spread of the mean arrivals (early and late) at the registers that share a timed path with a port. The lane was timed alone with its own constraints and SPEF. The top's clock figures come from the flat sessions, so they include the registers inside the lanes.

=========================================  =======  ==============  ==============  =========
Figure                                     Level    SS              FF              Limit
=========================================  =======  ==============  ==============  =========
utilization                                lane     49.97 %                         50 %
utilization                                top      14.97 %                         none
SLVT share of cells (1,523 of 29,321)      lane     5.19 %                          32 %
SLVT share of cells (1,080 of 37,065)      top      2.91 %                          32 %
SLVT share, top and four lanes             block    4.65 %                          32 %
worst setup slack, flat                    top      +31.4 ps                        0
worst hold slack, flat                     top      +31.4 ps        +11.3 ps        0
setup slack through a lane pin, flat       top      +161.7 ps                       0
hold slack through a lane pin, flat        top      +98.6 ps        +43.4 ps        0
port skew, clk_core (1,983 registers)      lane     13.9 ps         13.3 ps         58.8 ps
insertion delay, clk_core                  lane     263.8 ps        152.9 ps        none
port skew, clk_core (849 registers)        top      41.1 ps         24.4 ps         58.8 ps
port skew, clk_cfg (102 registers)         top      6.1 ps          2.8 ps          117.6 ps
port skew, clk_noc (1,026 registers)       top      47.9 ps         48.4 ps         50.0 ps
insertion delay, clk_core                  top      428.1 ps        250.7 ps        none
insertion delay, clk_cfg                   top      172.5 ps        95.2 ps         none
insertion delay, clk_noc                   top      356.3 ps        239.6 ps        none
=========================================  =======  ==============  ==============  =========

The port skew limit is 5% of the clock's period, applied to the whole spread rather than to the distance from the mean. The specification gives no limit on insertion delay, so it is recorded only. At SS the registers of clk_core in the flat top, those in the lanes included, see 428.1 ps at the latest and 371.3 ps on average. The NoC stages' port skew comes within 2.1 ps of its limit at SS and 1.6 ps at FF, because stage 0 and stage 1 stand in channels at opposite ends of their paths. Every figure on an SRAM path rests on the typical-only SRAM views and is an estimate.

Failures on bad inputs
----------------------

``make handoff-selftest`` passes when each of these fails: the lane's utilization against a limit of 40%, a copy of the lane netlist with every cell swapped to its SLVT flavour (100% SLVT), the lane's clock report against a skew limit of 0.1%, the same report cut after 100 lines (``report incomplete``), the flat slacks against a limit of +1,000 ps, and a lane session on a SPEF cut after 20 MB, where the timer stops with ``Error: 1670 ... syntax error``. In the earlier run of these scripts, on the top of ``top_third_route``, a DEF cut after 3 MB also failed (``35284 placed components of 169384``), and so did a missing summary. Those two were not repeated here.

Not checked
-----------

The scan shift mode, the typical corner and setup at FF were not timed flat. The final revision was not measured, because its layout does not exist yet. The lane session reads the lane's constraints as written, with ``scan_en`` held at 0, while the flow's own reports leave ``scan_en`` free, so the lane's slacks here differ slightly from the flow's. In the flat session the port budgets count from the mean clock arrival over all registers, those in the lanes included, so the flat port paths are not the ones that the sign-off command times. Registers behind an output port are found by tracing enabled arcs back from the port, not by timed paths.
