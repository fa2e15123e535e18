Lane, first placement
=====================

The first lane RTL that compiled went through synthesis, floorplan, scan swap, global placement and repair at 1,176 ps without a miss. The run fixed the outline and showed where the lane's time goes.

==========================  ===============  ===============
Figure                      First run        Latest run
==========================  ===============  ===============
cells at synthesis          20,072           20,713
flops                       4,091            4,242 (scan)
cells after repair          --               21,829
taps                        --               1,369
SLVT share after repair     --               10.4%
WNS / TNS after repair      +28.6 ps / 0     +24.6 ps / 0
hold WNS (fast corner)      +4.8 ps          +5.2 ps
utilization (plan's)        --               45%
==========================  ===============  ===============

Synthesis estimated -40 ps without layout, and repair closed it. In the runs before the latest, the worst paths ran from the lookahead windows through a 32-bit compare chain to the window and head registers. In the latest they run from the head pointers of the windows into the position stack's write data::

    g_operand[1].u_window.window[194]/CLK -> ... -> g_operand[1].u_window.head_index[3]/D   slack +59.5 ps
    g_operand[0].u_window.head_index[0]/CLK -> ... -> u_sequencer.u_stack.u_ram/wd_in[29]   slack +24.6 ps

The outline of 91.2 by 119.9 um held: standard cells fill 45% of the core less the macros, against 50% for the final cell area of the base revision, which leaves room for the clock tree and hold buffers. Repair put 231 hold buffers at the SRAM inputs. The cell count of the first run after repair was not kept.

Not checked in this run: clock tree, routing and the chains, which are not stitched yet.
