# Constant outputs. A buffer that drives an output port from a tie cell carries no transition in the timer, so
# no repair sees the slew of its wire, and placement may leave it far enough from its pin to break the slew limit
# there. Each such port farther than tie_reach um from its buffer gets a tie cell of its own beside its pin, the
# buffer goes, and the nets that changed are routed again; a tie cell left without loads goes too. Sourced on a
# routed database, with block and reports set.
set tie_reach 20.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set changed_nets {}
set sources {}
set tied 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set buffer ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set source [[$buffer findITerm A] getNet]
  set tie ""
  foreach term [$source getITerms] {
    if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
      set tie [$term getInst]
    }
  }
  if {$tie eq ""} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y) < $tie_reach * $dbu} continue
  set port_tie [odb::dbInst_create $block [$tie getMaster] port_tie_$tied]
  foreach term [$buffer getITerms] {
    $term disconnect
  }
  odb::dbInst_destroy $buffer
  foreach term [$port_tie getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$tie getMaster] getHeight])}]
  $port_tie setLocation $x $y
  $port_tie setPlacementStatus PLACED
  lappend changed_nets $net
  if {$source ni $sources} {
    lappend sources $source
  }
  incr tied
}
foreach source $sources {
  set loads 0
  foreach term [$source getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach term [$source getITerms] {
      set inst [$term getInst]
      $term disconnect
      odb::dbInst_destroy $inst
    }
    if {[$source getWire] ne "NULL"} {
      odb::dbWire_destroy [$source getWire]
    }
    odb::dbNet_destroy $source
  } else {
    lappend changed_nets $source
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changes $reports M7
puts "constant outputs given a tie cell of their own: $tied"
