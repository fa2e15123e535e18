# the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The pin stage kept every signal pin clear of the supply straps, which came later. A pin within three
# pitches of a strap can't be reached by the router, so the stage stops on one.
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
set blocked {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set clearance [expr {3 * [[$box getTechLayer] getPitch]}]
      foreach strap $straps {
        lassign $strap strap_layer left bottom right top
        if {$strap_layer eq $layer && $bottom <= [$box yMax] && $top >= [$box yMin]
            && [$box xMin] < $right + $clearance && [$box xMax] > $left - $clearance} {
          lappend blocked [$bterm getName]
        }
      }
    }
  }
}
if {[llength $blocked] > 0} {
  error "pins beside a supply strap: [lrange [lsort -unique $blocked] 0 9]"
}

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
# The router keeps off M1, where its patches beside a cell's via widen the pin and break V0.M1.AUX.3.
detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer M5

# Fill goes in after routing, as it carries no metal but the rails, so the repairs above kept the free sites.
# Every row is filled, because an n-well that reaches no tap fails the layout check.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

write_db $::env(FLOW_OUT)
write_def $reports.def
