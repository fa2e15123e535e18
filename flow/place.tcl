source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -skip_io

write_db $::env(FLOW_OUT)
