source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl

# scan flops with their centres
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains take columns of equal count from west to east. Each runs north up the west half of its column and
# back south down the east half, so both of its ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set order [concat [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $column $middle end]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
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
  puts "scan chain $chain: [llength $order] flops"
}

# no flop may still shift from itself
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is on no chain"
  }
}

write_db $::env(FLOW_OUT)
