source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl
set reports [file rootname $::env(FLOW_OUT)]
set db [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Repairs leave nets as they are rather than sharpen their edges against crosstalk, which no sign-off limit
# asks for and which took 13,600 buffers at the top's global route.
repair_without_noise_cures

# Repairs keep to plain buffers and inverters on the scan enable tree and elsewhere, as the clock inverters
# belong to the clock tree.
set_dont_use {CKINV*}

# A port whose net reaches logic or a partition gets a buffer on the port's side of the net, kept out of
# repair, which would take it out again. Clock ports are left to the tree, whose root buffer is their only
# load. A buffer stands among the cells that it serves, because buffers at the pins crowded the lane's south
# edge beyond what global routing could carry. A buffer of a fenced register joins its fence, since
# legalizing would otherwise push it out of the channel.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set terms [$net getITerms]
  if {[llength $terms] == 0} continue
  set bare 0
  set x 0
  set y 0
  foreach term $terms {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set bare 1
    }
    lassign [$term getAvgXY] found term_x term_y
    set x [expr {$x + $term_x / [llength $terms]}]
    set y [expr {$y + $term_y / [llength $terms]}]
  }
  if {!$bare} continue

  foreach {pattern master} $port_buffers {
    if {[string match $pattern [$bterm getName]]} break
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] port_buffer_$buffered]
  set port_net [odb::dbNet_create $block port_net_$buffered]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  # the port's own net keeps the port's name, or a netlist written from the DEF joins the two nets
  if {[$net getName] eq [$bterm getName]} {
    $net rename port_side_$buffered
    $port_net rename [$bterm getName]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach term $terms {
    set group [[$term getInst] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
      break
    }
  }
  incr buffered
}
puts "port buffers: $buffered"
if {[file exists $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/noc_routing.tcl]} {
  source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/noc_routing.tcl
}
global_connect
detailed_placement
estimate_parasitics -placement

# The SRAMs' clock pins come off the clock before the tree and hang on the register tree after it, because
# the tree builder would give them a tree of their own, clocked well before the flops around them. A
# partition stays on the tree as a sink, and the tree is balanced against its insertion delay.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $sram_masters [[$inst getMaster] getName]]} continue
  set term [$inst findITerm clk]
  lappend sram_clocks [list $term [[$term getNet] getName]]
  $term disconnect
}

# Buffers only, so that an SRAM hung on a leaf sees the clock's own polarity. The skew bound keeps the
# registers at the ports well within the 30 ps of their mean that sign-off allows.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -no_inverters -max_skew 25 -max_slew 50

# nets of the tree that drive flops, reached through buffers only, so no SRAM lands behind a clock gate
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
      } elseif {[string match SDFH* [$master getName]] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own on the branch of the nearest leaf, because its clock pin would load a leaf
# beyond the clock slew limit. The buffer stands at the SRAM's clock pin and is the tree's largest, because
# a leaf-sized buffer beside its leaf drove up to 78 um of wire into the pin and clocked the cache banks some
# 90 ps after the registers that write them, which took about 1,000 hold buffers at the top.
set sram_count 0
foreach entry $sram_clocks {
  lassign $entry term root
  lassign [$term getAvgXY] found x y
  set nearest ""
  foreach leaf [tree_leaves [$block findNet $root]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $driver
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $root for [[$term getInst] getName]"
  }
  set leaf_buffer [$nearest getInst]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_$sram_count]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_count]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $term connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$term getInst] getName]: clkbuf_sram_$sram_count on the branch of [$leaf_buffer getName], [expr {$best / 1000.0}] um away"
  incr sram_count
}
global_connect
detailed_placement

# Now that the leaves stand, the flops of a leaf follow each other in their chain, so that the shift paths
# between them see no skew.
puts "scan runs put in leaf order: [scan_order_by_leaf $block]"

# Port budgets count from the mean arrival at the registers, so the constraints are read again now that the
# tree stands. scan_en stays free for the shift paths, as in placement.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports.skew_tree.txt

# A scan flop whose clock-to-output is too fast for its neighbour's scan input at zero skew would take a hold
# buffer for every shift path that it launches: at FF the LVT and SLVT flops keep under 16 ps against the 15 ps
# hold margin, RVT about 22 ps. Such a flop becomes RVT where 30 ps of setup slack at its data input and output
# leave room for the change, and setup repair takes back what that costs.
set scan_slower_threshold {SL R L R}
set slower 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFHx[0-9]+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} continue
  if {![dict exists $scan_slower_threshold $vt]} continue
  set next [scan_next_pin $inst]
  if {$next eq "" || ![string match SDFH* [[[$next getInst] getMaster] getName]]} continue
  set name [$inst getName]
  if {[get_property [get_pins $name/D] slack_max] < 30.0 || [get_property [get_pins $name/QN] slack_max] < 30.0} continue
  $inst swapMaster [$db findMaster $base[dict get $scan_slower_threshold $vt]]
  incr slower
}
puts "scan flops given a slower threshold: $slower"

# repair: setup at the slow corner, hold at both without taking setup under its margin; the SRAMs ask 50 ps of
# hold at every input
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -setup_margin 10

# Threshold recovery. A logic cell off the clock tree whose paths keep 40 ps of setup slack moves one threshold
# up, in two passes, and moves back where its paths then keep under 25 ps, since a slow cell on a long wire
# changes by more than the first figure suggests. The hold buffers that the slower cells leave with 35 ps of
# hold slack then come out, one at a time with slacks read again, and hold repair mends what falls short.
proc output_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
      return -1e9
    }
    set worst [expr {min($worst, [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max])}]
  }
  return $worst
}
set higher_threshold {SL L L R}
foreach pass {1 2} {
  set recovered 0
  set returned 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt] ||
        [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] || [string match clk* [$inst getName]] ||
        [$inst isDoNotTouch] || [output_slack $inst] < 40.0} continue
    $inst swapMaster [$db findMaster $base[dict get $higher_threshold $vt]]
    if {[output_slack $inst] < 25.0} {
      $inst swapMaster $master
      incr returned
    } else {
      incr recovered
    }
  }
  puts "threshold recovery, pass $pass: $recovered cells one threshold up, $returned moved back"
}
set removed 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $output slack_min] < 35.0 || [get_property $output slack_max] < 20.0} continue
  remove_buffers $inst
  incr removed
}
puts "hold buffers taken out after threshold recovery: $removed"
repair_timing -hold -hold_margin 15 -setup_margin 10
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew > $reports.skew.txt
foreach clock [all_clocks] {
  report_clock_latency -clock [get_full_name $clock] >> $reports.skew.txt
}
report_worst_slack -max -digits 1 > $reports.slack.txt
report_worst_slack -min -digits 1 >> $reports.slack.txt
report_tns -digits 1 >> $reports.slack.txt
report_design_area >> $reports.slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports.setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports.hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports.setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt

write_db $::env(FLOW_OUT)
