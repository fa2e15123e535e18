# the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The pins were placed before the supply straps, and some of them sit on or beside a strap where the router
# can't reach them. Each such pin moves along its edge to the nearest free track, three pitches clear of
# every strap and two pitches from the next pin.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend straps [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list $bterm $bpin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc near_strap {straps layer x_min y_min x_max y_max clearance} {
  foreach strap $straps {
    lassign $strap strap_layer left bottom right top
    if {$strap_layer eq $layer && $bottom <= $y_max && $top >= $y_min
        && $x_min < $right + $clearance && $x_max > $left - $clearance} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach pin $pins {
  lassign $pin bterm bpin layer x_min y_min x_max y_max
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {![near_strap $straps $layer $x_min $y_min $x_max $y_max [expr {3 * $pitch}]]} continue

  # candidate places along the edge, nearest first
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $tech_layer]
  if {$vertical} {
    set low $x_min
    set high $x_max
    set positions [$grid getGridX]
  } else {
    set low $y_min
    set high $y_max
    set positions [$grid getGridY]
  }
  set half [expr {($high - $low) / 2}]
  set centre [expr {$low + $half}]
  set tracks [lsort -integer -index 0 [lmap position $positions {list [expr {abs($position - $centre)}] $position}]]

  set free ""
  foreach track $tracks {
    set position [lindex $track 1]
    if {$vertical} {
      set box [list [expr {$position - $half}] $y_min [expr {$position + $half}] $y_max]
    } else {
      set box [list $x_min [expr {$position - $half}] $x_max [expr {$position + $half}]]
    }
    if {[near_strap $straps $layer {*}$box [expr {3 * $pitch}]]} continue
    set crowded 0
    foreach other $pins {
      lassign $other - other_bpin other_layer other_x_min other_y_min other_x_max other_y_max
      if {$other_bpin eq $bpin || $other_layer ne $layer} continue
      if {$vertical && $other_y_min == $y_min && abs(($other_x_min + $other_x_max) / 2 - $position) < 2 * $pitch
          || !$vertical && $other_x_min == $x_min && abs(($other_y_min + $other_y_max) / 2 - $position) < 2 * $pitch} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      set free $box
      break
    }
  }
  if {$free eq ""} {
    error "no free track for [$bterm getName]"
  }

  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tech_layer {*}$free
  $bpin setPlacementStatus $status
  set index [lsearch -exact $pins $pin]
  set pins [lreplace $pins $index $index [list $bterm $bpin $layer {*}$free]]
  puts "[$bterm getName] moved by [expr {($position - $centre) / 1000.0}] um"
  incr moved
}
puts "pins moved off the straps: $moved"

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes: setup at the slow corner, hold at both
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports.congestion.rpt

# detailed route
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M1 -top_routing_layer M5

# Fill goes in after routing, as it carries no metal but the rails, so the repairs above kept the free sites.
# Every row is filled, because an n-well that reaches no tap fails the layout check.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $::env(FLOW_OUT)
write_def $reports.def
