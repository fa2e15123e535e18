set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing of the routed database on extracted wires
time_extracted $reports

# Hold buffers were sized on estimated wires. Those whose paths keep 45 ps of hold slack on the routed wires,
# three times a buffer's delay at FF, come out one at a time until the cells are back under the planned
# utilization with 4 um2 in hand. Slacks are read again after each removal, so a path never loses more than
# its margin, and the merged nets are timed without wires until they are routed again, which is the early side.
set hold_keep 45.0
set setup_keep 20.0
set area_goal 4.0
set candidates {}
foreach inst [get_cells hold*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set hold [get_property $output slack_min]
  set setup [get_property $output slack_max]
  if {$hold >= $hold_keep && $setup >= $setup_keep} {
    lappend candidates [list $hold [get_full_name $inst]]
  }
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set drivers {}
set taken 0
set saved 0.0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$saved >= $area_goal} break
  set name [lindex $candidate 1]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[get_property $output slack_min] < $hold_keep || [get_property $output slack_max] < $setup_keep} continue
  set inst [$block findInst $name]
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [list [[$term getInst] getName] [[$term getMTerm] getName]]
    }
  }
  set master [$inst getMaster]
  set saved [expr {$saved + [$master getWidth] * [$master getHeight] / 1e6}]
  incr taken
  remove_buffers [get_cells $name]
}
puts "hold buffers taken out: $taken, [format %.2f $saved] um2"

# incremental route of the nets that lost a buffer
foreach driver $drivers {
  set inst [$block findInst [lindex $driver 0]]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm [lindex $driver 1]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changes $reports M5

write_db $::env(FLOW_OUT)
