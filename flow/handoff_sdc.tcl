set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl

# The mode's constraints as sign-off reads them: read again over the layout's, without its free scan_en, so
# that the port budgets are numbers measured on this clock tree.
unset_path_exceptions -from [get_ports scan_en]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(FLOW_OUT)
