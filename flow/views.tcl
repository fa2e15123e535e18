source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl

# The constraints come without set_driving_cell, which would add the port driver's delay to every arc of the view.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $::env(FLOW_OUT)
if {[info exists ::env(FLOW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
