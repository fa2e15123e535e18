source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/lane/settings.tcl

# Tasks enter at the south-west beside the level sequencer, slots leave at the south-east beside the tuple
# emitter, and the crossbar's requests and entries cross the north edge. Status, clock, reset and scan take
# the middle of the south edge, towards the top's registers.
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set west_end [expr {0.42 * $die_right}]
set east_start [expr {0.58 * $die_right}]
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -pin_names [port_names task_*] -region bottom:2-$west_end
set_io_pin_constraint -pin_names [port_names {ctl_* clk_core rst_n scan_*}] -region bottom:$west_end-$east_start
set_io_pin_constraint -pin_names [port_names tuple_*] -region bottom:$east_start-[expr {$die_right - 2}]
set_io_pin_constraint -pin_names [port_names seg_*] -region top:2-[expr {$die_right - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_db $::env(FLOW_OUT)
