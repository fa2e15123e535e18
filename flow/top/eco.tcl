set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing of the routed database on extracted wires
time_extracted $reports

# Hold was repaired on global routes and lost about 8 ps to the extracted wires. Timed flat with the lanes,
# a path into the top's port registers loses 4 to 8 ps more, because the port budgets then count from the
# mean clock arrival over every register of the block. Paths under 15 ps of routed hold slack are padded
# here, on extracted wires, and only the new buffers move.
set hold_margin 15
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
# The final revision's lane keeps the base lane's pins but not its port drivers, and some of its outputs come
# from a plain inverter. Its top, the base top's routed layout on that lane's views, has the slews at the lane
# pins repaired first.
if {[info exists ::env(FLOW_ECO_SLEWS)]} {
  repair_design -slew_margin 20
}

# Its lane's ports also keep the base lane's budgets but not its delays, so a path to a lane pin can end short
# of setup on the base top's cells. Such paths are mended by cell size and threshold alone, and a resized cell
# may move like a new one.
if {[info exists ::env(FLOW_ECO_SETUP)]} {
  repair_timing -setup -setup_margin 5 -sequence {size vt_swap}
}
repair_timing -hold -hold_margin $hold_margin
set added {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] || $before([$inst getName]) ne [[$inst getMaster] getName]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells added or resized: [llength $added]"

# incremental route of the nets that gained a buffer or a resized cell
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
route_changes $reports M7

# The base top's constant outputs, which the final revision's top keeps; the 1 GHz top's swap stage does the same.
if {[info exists ::env(FLOW_ECO_TIES)]} {
  source $::env(FLOW_SCRIPTS)/top/constant_outputs.tcl
}

write_db $::env(FLOW_OUT)
