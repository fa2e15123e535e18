source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/lane/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]

# The pin positions are set for both revisions of the lane: once the committed pin file exists, the pins are
# placed from it, and place_pins below only made it.
set pin_file $::env(FLOW_SCRIPTS)/lane/pin_placement.tcl
if {[file exists $pin_file]} {
  source $pin_file
} else {
  # Tasks enter at the south-west beside the level sequencer, slots leave at the south-east beside the tuple
  # emitter, and the crossbar's requests and entries cross the north edge. Status, clock, reset and scan take
  # the middle of the south edge, towards the top's registers.
  lassign [ord::get_die_area] die_left die_bottom die_right die_top
  set west_end [expr {0.42 * $die_right}]
  set east_start [expr {0.58 * $die_right}]
  set_io_pin_constraint -pin_names [lmap port [get_ports task_*] {get_full_name $port}] -region bottom:2-$west_end
  set_io_pin_constraint -pin_names [lmap port [get_ports {ctl_* clk_core rst_n scan_*}] {get_full_name $port}] \
    -region bottom:$west_end-$east_start
  set_io_pin_constraint -pin_names [lmap port [get_ports tuple_*] {get_full_name $port}] \
    -region bottom:$east_start-[expr {$die_right - 2}]
  set_io_pin_constraint -pin_names [lmap port [get_ports seg_*] {get_full_name $port}] -region top:2-[expr {$die_right - 2}]

  # The M5 supply straps, placed later, run through both pin edges. Each VDD and VSS pair keeps its pins
  # 0.2 um clear, so that the router reaches every pin beside the strap.
  set clearance 0.2
  set excluded {}
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  for {set centre [expr {$core_margin + $strap_offset}]} {$centre < $die_right} {set centre [expr {$centre + $strap_pitch}]} {
    set from [expr {max(0.0, $centre - $strap_width / 2 - $clearance)}]
    set to [expr {min($die_right, $centre - $strap_width / 2 + $pair_width + $clearance)}]
    foreach edge {bottom top} {
      lappend excluded -exclude $edge:$from-$to
    }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 {*}$excluded
}
write_pin_placement $reports.pins.tcl

write_db $::env(FLOW_OUT)
