source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set reports [file rootname $::env(FLOW_OUT)]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# A port whose net reaches logic gets a buffer next to the port, kept out of repair, which would take it out
# again. The port keeps its own net, so names in the netlist stay those of the ports. The buffer stands among
# the cells that it serves, because buffers at the pins crowded the south edge beyond what global routing could
# carry.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set bare 0
  set x 0
  set y 0
  set terms [$net getITerms]
  foreach term $terms {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set bare 1
    }
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $terms]}]
    set y [expr {$y + $inst_y / [llength $terms]}]
  }
  if {!$bare} continue

  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set inner_net [odb::dbNet_create $block port_net_$buffered]
  foreach term $terms {
    $term disconnect
    $term connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "port buffers: $buffered"
global_connect
detailed_placement
estimate_parasitics -placement

# The tree builder would give the SRAMs a tree of their own, clocked well before the flops around them, so their
# clock pins are taken off the clock and hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  lappend macro_clocks [list $term [[$term getNet] getName]]
  $term disconnect
}

# Buffers only, so that a macro hung on the tree sees the clock's own polarity. The skew bound keeps the port
# registers well inside the 5% of the period around their mean that sign-off allows.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters -max_skew 25 -max_slew 50

# leaves of the tree from each macro's clock, through buffers only, so no macro lands behind a clock gate
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* [$master getName]]} {
        if {$net ni $leaves} {
          lappend leaves $net
        }
      }
    }
  }
  return $leaves
}

set macro_count 0
foreach entry $macro_clocks {
  lassign $entry term root
  lassign [$term getAvgXY] found x y
  set nearest ""
  foreach leaf [tree_leaves [$block findNet $root]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $root for [[$term getInst] getName]"
  }

  # A macro's clock pin loads a leaf too much for the clock slew limit, so each macro gets a buffer of its own
  # beside the nearest leaf buffer, on the same branch.
  foreach driver [$nearest getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set macro_name [[$term getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_count]
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $macro_net
  $term connect $macro_net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts "$macro_name: clkbuf_macro_$macro_count beside [$leaf_buffer getName], [expr {$best / 1000.0}] um away"
  incr macro_count
}
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read again now that the
# tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair: setup at the slow corner, hold at both
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew > $reports.skew.txt
report_clock_latency -clock clk_core >> $reports.skew.txt
report_worst_slack -max -digits 1 > $reports.slack.txt
report_worst_slack -min -digits 1 >> $reports.slack.txt
report_tns -digits 1 >> $reports.slack.txt
report_design_area >> $reports.slack.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db $::env(FLOW_OUT)
