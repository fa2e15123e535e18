# the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]

# clock inverters stay on the clock tree
set_dont_use {CKINV*}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes: setup at the slow corner, hold at both. Slews keep a fifth of their limit in
# hand, because sign-off read slews at the lanes' inputs in shift mode up to a third above the limit of the
# lane's view where this flow, which times the functional constraints, saw them within it.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports.global.txt
report_worst_slack -min -digits 1 >> $reports.global.txt

# detailed route
# The router keeps off M1, where its patches beside a cell's via widen the pin and break V0.M1.AUX.3.
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill goes in after routing, as it carries no metal but the rails, so the repairs above kept the free sites.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $::env(FLOW_OUT)
write_def $reports.def
