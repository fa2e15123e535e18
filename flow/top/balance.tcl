# Clock tree stage of the 1 GHz grade's top: the common clock tree stage, with clk_cfg brought to the mean
# arrival of clk_core's registers right after the tree is built and before any repair, so that the paths
# between the two take no hold buffers for skew (the speed grade document, "Clock tree plan of the top").
set clock_balance {{clk_cfg clk_core}}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10.0
set clock_balance_limit 24

rename clock_tree_synthesis ::clock_tree_builder
proc clock_tree_synthesis {args} {
  ::clock_tree_builder {*}$args
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  uplevel #0 [list source $::env(FLOW_SCRIPTS)/clock_balance.tcl]
}
source $::env(FLOW_SCRIPTS)/cts.tcl
