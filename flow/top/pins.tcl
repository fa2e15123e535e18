source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl

# Streams, registers, clocks, resets and scan enter at the south edge above dispatch, merge and the registers,
# the read port leaves north over the cache banks, and the NoC bus crosses from west to east at the height of
# the lane row, on M6. The core clock and reset enter at the middle, so that the reset synchronizer stands
# at equal distance from the four lanes.
# Every top configuration takes the pins' shapes from the committed pin file, which make top-pin-file wrote from
# the base top's pin stage when the pins were first placed by the constraints below.
set block [ord::get_db_block]
proc pin_box {name layer x_min y_min x_max y_max} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus PLACED
}
if {[info exists ::env(FLOW_PIN_FILE)]} {
  source $::env(FLOW_PIN_FILE)
} else {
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
}

# every pin's shape in database units, as the pin file takes them
set stream [open [file rootname $::env(FLOW_OUT)].pins.tcl w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [list pin_box [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $stream

write_db $::env(FLOW_OUT)
