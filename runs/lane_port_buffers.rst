Lane, port buffers and SRAM clock buffers
=========================================

Two fixes followed the first routed sign-off: a buffer on each port whose net reaches logic, and a clock buffer of its own for each SRAM.

The first version of the port buffers moved each port onto a new net and left the old net, which still carried the port's name, on the logic side. In the netlist that sign-off writes, a net with a port's name is the port, so the second sign-off run stopped after 90 seconds with ``structure`` failing on drivers, undriven pins and loops::

    fail drivers: 208 nets with drivers that can fight ...: clk_core, ctl_task_done, ctl_task_reserved, ...
    fail undriven: 163 undriven nets and pins ...: clkbuf_0_port_net_0.A, hold3109.A, ...

It had also buffered ``clk_core``. The port now keeps its own net and the cells move to the new one, and clock ports are left out. The database was checked for nets with two drivers or none before the next run.

The third run passed ``electrical`` (no port without its buffer) and ``clocks`` (slowest clock pin at the typical corner now under 60 ps, port skew within 58.8 ps), with setup at +37.8 ps and hold at +11.0 ps. It failed ``equiv`` and ``rtl`` on three registers::

    fail registers: 3 of 4507 registers' next states differ from the synthesised netlist: ctl_lost_probe, ctl_lost_window, ctl_step

The lane's RTL and its synthesized netlist had been renewed while the layout was being built, so the routed netlist belonged to the RTL before that. Later runs are made on a copy of the checkout in which the sources, the synthesized netlist, the final DEF and the GDS are taken together, after the synthesis hash has been checked against the sources.

==========================  =============  =============
Figure                      First run      Third run
==========================  =============  =============
setup slack, SS             +39.8 ps       +37.8 ps
hold slack, FF              +11.7 ps       +11.0 ps
clock slew, TT              79.3 ps        under 60 ps
ports without a buffer      20             0
router markers              3              3
==========================  =============  =============
