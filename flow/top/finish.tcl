set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]

# checks of the routed layout
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
detailed_route -check_only -output_drc $reports.drc.rpt

# The DEF and netlist are written ahead of extraction, which would drop the router's patches.
write_def $::env(FLOW_OUT)
write_verilog $reports.v

# timing on extracted wires, setup at the slow corner and hold at both
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
foreach corner $corners {
  read_spef -corner $corner $reports.spef
}
report_worst_slack -max -digits 1 > $reports.slack.txt
report_worst_slack -min -digits 1 >> $reports.slack.txt
report_tns -digits 1 >> $reports.slack.txt
report_design_area >> $reports.slack.txt
report_clock_skew >> $reports.slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports.setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports.hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
