# Last stage of the 1 GHz grade's top on its routed database, after its ECO stage: constant outputs, then a
# threshold swap. On each path that ends short of its setup margin on extracted wires, RVT cells outside the
# clock tree become their LVT twins, one at a time from the path's start, as long as the hold slack of every
# path through the cell stays above the hold floor at the fast corner. A twin has the same footprint and pins,
# so the wiring stays as it is. The grade's input ports carry the hold buffers that the port budgets' zero
# minimum delay asks for, and their paths are the ones that end short.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
source $::env(FLOW_SCRIPTS)/eco_steps.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# margins in ps
set setup_margin 5.0
set hold_floor 10.0
# A path from an input port counts from the port budget's reference register, which the constraints pick as the
# register clocked nearest the mean arrival. This session holds the slow and the fast corner at once and picks
# one register for both, while sign-off times one corner at a time and picks its own: in release 1.2's run of
# commit 546a3e0, sign-off's reference for the core clock's inputs was clocked 8.4 ps later at SS than this
# stage's, and mem_rdata[16] into its fill data register read +5.4 ps here and -2.3 ps there. Paths from input
# ports therefore end this stage with 10 ps more.
set port_margin [expr {$setup_margin + 10.0}]

# Constant outputs first (flow/top/constant_outputs.tcl).
source $::env(FLOW_SCRIPTS)/top/constant_outputs.tcl

time_extracted $reports

# worst hold slack of the paths through an instance's outputs
proc swap_hold_slack {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set swapped {}
set tried [dict create]
set log [open $reports.swaps.txt w]
foreach path [find_timing_paths -path_delay max -slack_max $port_margin -group_path_count 5000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[get_property [get_property $path startpoint] is_port]} {
    set margin $port_margin
  } else {
    set margin $setup_margin
  }
  if {$slack >= $margin} continue
  puts $log [format "endpoint %s setup %.1f, margin %.1f" $endpoint $slack $margin]
  foreach point [get_property $path points] {
    if {$slack >= $margin} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} continue
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out $term
        break
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] eq "CLOCK"} continue
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set hold [swap_hold_slack $inst]
    if {$hold < $hold_floor} {
      $inst swapMaster [$db findMaster $master]
      puts $log [format "  kept %s %s: hold would be %.1f" [$inst getName] $master $hold]
      continue
    }
    lappend swapped [$inst getName]
    set slack [get_property [lindex [find_timing_paths -path_delay max -to [get_property $path endpoint] \
      -group_path_count 1 -endpoint_path_count 1] 0] slack]
    puts $log [format "  swapped %s %s to LVT: setup %.1f, hold through it %.1f" [$inst getName] $master $slack $hold]
  }
}
close $log
puts "threshold swaps: [llength $swapped]"

report_worst_slack -max -digits 1 > $reports.slack.txt
report_worst_slack -min -digits 1 >> $reports.slack.txt
report_tns -digits 1 >> $reports.slack.txt
write_db $::env(FLOW_OUT)
