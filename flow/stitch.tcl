source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# scan flops with their centres
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[scan_centre $inst]]
}

# Chains take equal counts of the flops in clock tree order, so that a chain changes clock gate only where the
# order does, each turned so that its ends lie near its scan pins.
set order [scan_order_by_branch $flops]
set count [llength $order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set order_of_chain [scan_orient [lrange $order $first $last] [scan_port_point $block "scan_in\[$chain\]"] \
    [scan_port_point $block "scan_out\[$chain\]"]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $order_of_chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port buffer of scan_out takes the last flop in place of the tie cell
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach term [$output_net getITerms] {
    if {[$term isOutputSignal]} {
      set port_buffer [$term getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan chain $chain: [llength $order_of_chain] flops, [scan_branch_changes $order_of_chain] changes of clock gate"
}

# no flop may still shift from itself
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is on no chain"
  }
}

write_db $::env(FLOW_OUT)
