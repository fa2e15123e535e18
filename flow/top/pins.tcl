source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl

# Streams, registers, clocks, resets and scan enter at the south edge above dispatch, merge and the registers,
# the read port leaves north over the cache banks, and the NoC bus crosses from west to east at the height of
# the lane row, on M6. The core clock and reset enter at the middle, so that the reset synchronizer stands
# at equal distance from the four lanes.
lassign [ord::get_die_area] die_left die_bottom die_right die_top
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:70-140
set_io_pin_constraint -pin_names [port_names task_*] -region bottom:140-203
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] -region bottom:203-207
set_io_pin_constraint -pin_names [port_names tuple_*] -region bottom:207-290
set_io_pin_constraint -pin_names [port_names {cfg_* clk_cfg rst_cfg_n}] -region bottom:290-340
set_io_pin_constraint -pin_names [port_names mem_*] -region top:120-290
set_io_pin_constraint -pin_names [port_names {noc_in_* clk_noc}] -region left:40-156
set_io_pin_constraint -pin_names [port_names noc_out_*] -region right:40-156
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5

write_db $::env(FLOW_OUT)
