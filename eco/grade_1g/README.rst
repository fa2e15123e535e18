RTL patches of the 1 GHz grade
==============================

The 1 GHz grade's sources are the final revision's (the base RTL with the patches of ``eco/union``) with the patches of this folder applied after them, in a copy under ``build/revision_1g`` (``make grade-1g-sources``). The base RTL, the union patches and the released configurations are not edited.

The lane needs no patch. The speed grade document ("Paths under 176 ps of slack at 850 MHz") took the margin of every lane group first from threshold and size, and planned a comparison in logarithmic depth and a registered probe only where the placed lane missed its budget. The final revision's lane RTL, synthesized and placed with repair at SS at 1.000 ns with scan flops, clock gates, derates and uncertainty in, met every budget with no change (run record "The 1 GHz grade"), so no change of the probe's pipeline or of the loop's structure was made and none was reviewed. ``WINDOW_DEPTH`` stays 10.

``rtl_top.patch`` changes one path of the top, in ``cache_refill``: the read port's data registers (``fill_data``, ``rid_q``, ``rresp_q``, ``rlast_q``) take every cycle's data on the free clock instead of a clock gate enabled by ``mem_rvalid``. Only ``rvalid_q`` qualifies those registers, as before, so no output of the block changes. The timing report that asks for it, from the grade's top after its clock tree (the run record's third top)::

    Startpoint: mem_rvalid (input port clocked by clk_core)
    Endpoint: u_cache.u_refill.u_rdata_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
      379.3  clock network delay (propagated)      650.0  input external delay
     1131.3  data arrival time                     185.9  clock network delay (propagated), the gate's clock
      -71.5  library setup time                    -51.9  slack (VIOLATED)

The port leaves 315 ps inside at 1.000 ns. The gate's clock reaches it 130 to 190 ps before the registers' mean, because the gate drives a subtree of about 260 registers, and the gate asks 60 to 72 ps of setup, so its enable has about 50 to 120 ps for the port buffer, the AND gate and the wire; the first top of the grade met it by 5.9 ps only, and the third missed it by 51.9 ps with the pins where the base top has them. The layout cannot hold such a path from one placement to the next.
