source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set lanes [lsort [lmap cell [get_cells -filter "ref_name == walker_lane"] {get_full_name $cell}]]

# clock port behind each net of the clock network, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock, with their centres
set domains [dict create clk_core {} clk_cfg {} clk_noc {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock flops} $domains {
  puts "$clock: [llength $flops] scan flops"
}

# A column runs north up its west half and back south down its east half, so both of its ends lie near
# the south band, where the scan pins and the lanes' scan pins are.
proc column_order {column} {
  set column [lsort -integer -index 1 $column]
  set middle [expr {[llength $column] / 2}]
  set order [concat [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $column $middle end]]]
  return [lmap flop $order {lindex $flop 0}]
}

# The sixteen core segments take columns of equal count from west to east, so the segments of chains
# 4n to 4n+3 lie nearest lane n, whose chains they follow.
set core_chains [expr {$scan_chains - 2}]
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [column_order [lrange $core_flops $first $last]]
}
lappend chains [column_order [dict get $domains clk_cfg]]
# Chain 17 runs from stage 1 back to stage 0, so that it ends next to the scan pins on a flop of stage 0.
lappend chains [lreverse [column_order [dict get $domains clk_noc]]]

# Each synchronizer's first stage shifts straight into its second, so that no chain ends on it and its
# output feeds nothing else.
foreach inst [$block getInsts] {
  if {![string match *.stage1_n* [$inst getName]]} continue
  set second [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]
  if {$second eq "NULL"} {
    error "[$inst getName] has no second stage"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $inst}]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $second]
    if {$position >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] $position $inst]
      puts "[$inst getName] shifts into [$second getName] on chain $chain"
    }
  }
}

# driver of a port's net
proc port_driver {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "$name has no driver"
}

# Stitch. A core chain keeps the RTL's connection from its scan_in port into the lane, and its top segment
# follows the lane's scan output, with a buffer from the segment's last flop to the scan_out port, so that
# every lane input stays as the RTL has it. Chains 16 and 17 run from port to port.
set report [open [file rootname $::env(FLOW_OUT)].chains.txt w]
set chain_buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  if {$chain < $core_chains} {
    set lane [$block findInst [lindex $lanes [expr {$chain / 4}]]]
    set lane_output [$lane findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set port_net [$lane_output getNet]
    set previous [odb::dbNet_create $block "[$lane getName]_scan_out_[expr {$chain % 4}]"]
    $lane_output disconnect
    $lane_output connect $previous
    set start "[$lane getName]/scan_out\[[expr {$chain % 4}]\]"
  } else {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    set start "scan_in\[$chain\]"
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  if {$chain < $core_chains} {
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $chain_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    # the port buffer of scan_out takes the last flop in place of its tie cell
    set buffer_input [[port_driver $block "scan_out\[$chain\]"] findITerm A]
    set tie [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {[llength [$tie getITerms]] == 1} {
      set tie_cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie
    }
  }
  puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $start"
  puts "scan chain $chain: [llength $order] flops after $start"
}
close $report
global_connect
detailed_placement

# every flop shifts from another one or a port
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is on no chain"
  }
}

write_db $::env(FLOW_OUT)
