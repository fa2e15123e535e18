set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set_propagated_clock [all_clocks]

# The constraints come without set_driving_cell, which would add the port driver's delay to every arc of the view.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(FLOW_OUT)].spef
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(FLOW_OUT)].spef
}
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $::env(FLOW_OUT)
if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
