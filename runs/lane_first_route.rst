Lane, first routed sign-off
===========================

The placed lane was taken through chain stitching, clock tree, routing, fill and GDS, and the whole sign-off ran on it (from a copy of the checkout, because the lane's design JSON had not landed yet, so its ``lock`` check read nothing). Timing, placement, grid, drop, DRC and LVS passed. Four checks failed on the layout.

The detailed route of the first attempt ended with 113 markers, all at the north and south pins. The pins are placed before the power grid, and 18 of them lie on an M5 strap, which is a short, with 21 more inside its spacing. The route stage now moves every signal pin that comes within three pitches of a strap to the nearest free track along its edge (51 pins, each by under 1 um), and the route then ended with 3 markers.

Those three remain::

    rules/Metal_Spacing/M4: _04243_ and inst:u_sequencer.u_stack.u_ram at 17.291 47.400 um,
      _04307_ and inst:g_operand[0].u_buffer.u_ram.u_ram at 17.248 69.000 um,
      _04435_ and inst:g_operand[2].u_buffer.u_ram.u_ram at 73.904 69.000 um

Each is the wire on ``rd_out[0]`` of an SRAM that is abutted on top of another macro. That pin lies 0.048 um above its macro's lower edge, and the M4 obstruction of the macro below is wide metal, which needs 0.072 um. No route can reach the pin without the marker, so the macros need a gap of one row between them in the floorplan.

``clocks`` failed on clock slew at the typical corner (79.3 ps against 60 ps, 18 register pins). The SRAM clock pins had been hung straight on the nearest leaf of the register tree, and the pin's load slowed those leaves. Each SRAM now gets its own buffer of the leaf's size, driven from the leaf's own branch, and the slowest clock pin then reads 31 ps at the typical corner.

``electrical`` failed on 20 ports that meet logic with no buffer between, for example ``ctl_task_done``, ``seg_req_ready`` and ``seg_rsp_valid``. A buffer on every port (401 cells at the pins) overflowed global routing at the south edge, so the clock tree stage now buffers only the ports whose net reaches a cell other than a buffer or inverter, places each buffer among the cells it serves and keeps it out of repair.

==========================  ================  ================
Figure                      Run 1             After the fixes
==========================  ================  ================
setup slack, SS             +39.8 ps          see the next run
hold slack, FF              +11.7 ps
port skew, SS               19.1 ps (58.8)
clock slew, TT              79.3 ps (60)      31 ps (own check)
router markers              3                 3
DRC markers (judged)        0
IR drop                     0.28 % (1 %)
==========================  ================  ================

Not layout faults, and left to their owners: ``structure`` (19 constant outputs, such as ``tuple_data[164]``, not listed as allowed), ``mutants`` (24 of 30 caught) and ``record`` (no row yet in ``runs/signoff.csv``).
