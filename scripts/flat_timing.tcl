sta::set_thread_count $::env(FLAT_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)

# libraries of the one corner of this session
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists, each lane copy under its own instance path
read_verilog $::env(FLAT_LANE_NETLIST)
if {$level eq "walker_lane"} {
  link_design walker_lane
  set lanes {}
  read_spef $::env(FLAT_LANE_SPEF)
} else {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design fiber_walker
  set lanes [lsort [lmap cell [get_cells -filter "ref_name == walker_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] != 4} {
    error "expected 4 lane copies, found [llength $lanes]: $lanes"
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# constraints of the level, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name only the cache banks, so the lane's SRAMs get their own 10% derate here as in the
# lane's constraints, because their views are typical only.
if {$lanes ne ""} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
}

# annotation
report_parasitic_annotation -report_unannotated > $out.annotation.txt

# Drivers whose net has no load (unused adder carries) carry no parasitics and count apart.
set stream [open $out.annotation.txt]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> found]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "annotation report not read: $out.annotation.txt"
}
set listed 0
set unannotated $partial
foreach line [split $text \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [llength [get_pins -quiet $name]] != 1} continue
  incr listed
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$listed != $found + $partial} {
  error "annotation report lists $listed drivers of [expr {$found + $partial}]"
}

# worst slacks, all paths and those that cross a lane boundary
set summary [open $out.summary.txt w]
puts $summary "level $level corner $corner lanes [llength $lanes]"
puts $summary "unannotated_loaded $unannotated"
puts $summary "setup_slack [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $summary "hold_slack [sta::format_time [sta::worst_slack_cmd min] 4]"
puts $summary "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $summary "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.txt
if {$lanes ne ""} {
  set boundary [get_pins -of_objects [get_cells $lanes]]
  report_checks -path_delay max -through $boundary -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $out.setup_crossing.txt
  report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1 > $out.hold_crossing.txt
  report_checks -path_delay max -through $boundary -group_path_count 20 -format end > $out.setup_crossing_ends.txt
  report_checks -path_delay min -through $boundary -group_path_count 20 -format end > $out.hold_crossing_ends.txt
}

# further figures asked for by the caller
if {[info exists ::env(FLAT_REQUEST)]} {
  source $::env(FLAT_REQUEST)
}
