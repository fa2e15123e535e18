source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set lanes [lsort [lmap cell [get_cells -filter "ref_name == walker_lane"] {get_full_name $cell}]]

# scan flops by clock, with their centres
set domains [dict create clk_core {} clk_cfg {} clk_noc {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_branch [[$inst findITerm CLK] getNet] 1]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock [list $inst {*}[scan_centre $inst]]
}
dict for {clock flops} $domains {
  puts "$clock: [llength $flops] scan flops"
}

# Each domain's flops in clock tree order, with each synchronizer's first stage ahead of its second, so that
# it shifts straight into it, no chain ends on it and its output feeds nothing else.
proc domain_order {block flops} {
  set firsts {}
  set rest {}
  foreach flop $flops {
    if {[string match *.stage1_n* [[lindex $flop 0] getName]]} {
      lappend firsts [lindex $flop 0]
    } else {
      lappend rest $flop
    }
  }
  set order [scan_order_by_branch $rest]
  foreach inst $firsts {
    set second [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]
    set position [lsearch -exact $order $second]
    if {$second eq "NULL" || $position < 0} {
      error "[$inst getName] has no second stage in its domain"
    }
    set order [linsert $order $position $inst]
    puts "[$inst getName] shifts into [$second getName]"
  }
  return $order
}

# Domain orders cut into segments of equal count. A cut between a synchronizer's two stages moves the flop
# after the second stage ahead of the first, so that the pair stays in one segment.
proc cut_segments {order segments} {
  set count [llength $order]
  for {set segment 1} {$segment < $segments} {incr segment} {
    set cut [expr {$segment * $count / $segments}]
    if {[string match *.stage1_n* [[lindex $order [expr {$cut - 1}]] getName]]} {
      set moved [lindex $order [expr {$cut + 1}]]
      set order [linsert [lreplace $order [expr {$cut + 1}] [expr {$cut + 1}]] [expr {$cut - 1}] $moved]
    }
  }
  set cuts {}
  for {set segment 0} {$segment < $segments} {incr segment} {
    lappend cuts [lrange $order [expr {$segment * $count / $segments}] [expr {($segment + 1) * $count / $segments - 1}]]
  }
  return $cuts
}

# The sixteen core segments follow the tree's order from west to east, as the four lanes stand, each turned so
# that its ends lie near its lane's scan output and its own scan_out pin. Chains 16 and 17 run from port to port.
set core_chains [expr {$scan_chains - 2}]
set chains {}
set chain 0
foreach segment [cut_segments [domain_order $block [dict get $domains clk_core]] $core_chains] {
  set lane [$block findInst [lindex $lanes [expr {$chain / 4}]]]
  lassign [[$lane findITerm "scan_out\[[expr {$chain % 4}]\]"] getAvgXY] found x y
  lappend chains [scan_orient $segment [list $x $y] [scan_port_point $block "scan_out\[$chain\]"]]
  incr chain
}
foreach clock {clk_cfg clk_noc} {
  lappend chains [scan_orient [domain_order $block [dict get $domains $clock]] \
    [scan_port_point $block "scan_in\[$chain\]"] [scan_port_point $block "scan_out\[$chain\]"]]
  incr chain
}

# a segment turned end for end puts each second stage back behind its first
set chains [lmap order $chains {
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    if {[string match *.stage1_n* [$inst getName]] &&
        [lindex $order [expr {$position - 1}]] eq [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]} {
      set order [lreplace $order [expr {$position - 1}] $position $inst [lindex $order [expr {$position - 1}]]]
    }
  }
  set order
}]
foreach order $chains {
  foreach inst $order {
    if {![string match *.stage1_n* [$inst getName]]} continue
    set position [lsearch -exact $order $inst]
    if {[lindex $order [expr {$position + 1}]] ne [$block findInst [string map {stage1_n stage2_n} [$inst getName]]]} {
      error "[$inst getName] does not shift straight into its second stage"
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
  puts "scan chain $chain: [llength $order] flops after $start, [scan_branch_changes $order] changes of clock gate"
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
