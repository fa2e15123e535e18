# Threshold swap on the routed database: on each path that ends short of the setup margin on extracted wires,
# RVT cells outside the clock tree become their LVT twins, one at a time from the path's start, as long as the
# hold slack of every path through the cell stays above the hold floor at the fast corner. A twin has the same
# footprint and pins, so the wiring stays as it is. The stage follows the ECO stage of the 1 GHz grade's top,
# whose input ports carry the hold buffers that the port budgets' zero minimum delay asks for.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# margins in ps
set setup_margin 5.0
set hold_floor 10.0

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports.spef
foreach corner $corners {
  read_spef -corner $corner $reports.spef
}
report_worst_slack -max -digits 1 > $reports.before.txt
report_worst_slack -min -digits 1 >> $reports.before.txt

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
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $log [format "endpoint %s setup %.1f" $endpoint $slack]
  foreach point [get_property $path points] {
    if {$slack >= $setup_margin} break
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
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
