source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# design rules, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin 0

# A gate on the way to an output port may sit far off it, next to another of its inputs such as the reset from
# the far edge, so that the path crosses the die and comes back. On each port still short of setup, the cells
# that drive nothing but the next stage of its worst path are set out evenly on the line from the last cell
# with other loads to the pin, and setup is repaired again.
set block [ord::get_db_block]
set straightened 0
foreach port [all_outputs] {
  if {[get_property $port slack_max] >= 0.0} continue
  lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found pin_x pin_y
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set chain {}
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [$driver isFixed]} break
    lappend chain $driver
    set worst ""
    foreach term [$driver getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set slack [get_property [get_pins [$driver getName]/[[$term getMTerm] getName]] slack_max]
      if {$worst eq "" || $slack < $best} {
        set worst $term
        set best $slack
      }
    }
    if {$worst eq ""} break
    set net [$worst getNet]
  }
  if {$net eq "NULL" || [llength $chain] < 2} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found start_x start_y
    }
  }
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($count - $index) / ($count + 1)}]
    [lindex $chain $index] setLocation [expr {int($pin_x + ($start_x - $pin_x) * $share)}] \
      [expr {int($pin_y + ($start_y - $pin_y) * $share)}]
  }
  puts "[get_full_name $port]: $count cells set out on the line to the pin"
  incr straightened
}
if {$straightened > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
estimate_parasitics -placement

# reports
report_worst_slack -max -digits 1 > $reports.slack.txt
report_worst_slack -min -digits 1 >> $reports.slack.txt
report_tns -digits 1 >> $reports.slack.txt
report_design_area >> $reports.slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports.setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

# constraints as sign-off reads them, with scan_en back under case analysis
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# unconstrained ends
# The lanes tie their scan outputs low until the chains are stitched, so the top's scan outputs are left out.
check_setup -verbose > $reports.check_setup.txt
set report [open $reports.check_setup.txt]
set lines [split [read $report] \n]
close $report
set unchecked {}
foreach line $lines {
  if {[string trim $line] ne "" && ![string match "Warning: There are * unconstrained endpoints." $line]
      && ![string match "  scan_out*" $line]} {
    lappend unchecked $line
  }
}
if {[llength $unchecked] > 0} {
  error "constraints leave endpoints unchecked, see $reports.check_setup.txt"
}

# legal placement and connected supplies
check_placement -verbose
set block [ord::get_db_block]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are not connected"
}

# cells by kind and threshold, taps apart
set counts [dict create cells 0 taps 0 flops 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} continue
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict incr counts $threshold
  if {[string match SDFH* $master]} {
    dict incr counts flops
  }
}
set report [open $reports.cells.txt w]
dict for {name count} $counts {
  puts $report "$name $count"
}
puts $report [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
close $report

write_db $::env(FLOW_OUT)
write_def $reports.def
write_verilog $reports.v
