# Balance of related clocks after the tree. For each pair {clock reference} of clock_balance, buffers go in
# series at the clock's root, ahead of its tree, until the mean arrival of its registers at the slow corner is
# within clock_balance_tolerance ps of the mean arrival of the reference's registers. The tree builder balances
# each clock alone, so a small tree reaches its registers far earlier than a large one, and every path between
# the two then takes hold buffers for the difference.

# mean arrival of the rising-edge registers of a clock at the slow corner, macros and clock gates left out
proc balance_mean_arrival {clock} {
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock balance: no arrival of $clock at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: $clock has no registers"
  }
  return [expr {$sum / $count}]
}

set balance_block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
foreach pair $clock_balance {
  lassign $pair clock reference
  set target [balance_mean_arrival $reference]
  set bterm [$balance_block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set root [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set mean [balance_mean_arrival $clock]
  puts [format "clock balance: %s at %.1f ps, %s at %.1f ps" $clock $mean $reference $target]
  set added 0
  while {$mean < $target - $clock_balance_tolerance} {
    if {$added >= $clock_balance_limit} {
      error "clock balance: $clock still at $mean ps after $added buffers, against $target ps"
    }
    # the new buffer takes every load of the root net and drives them from a net of its own
    set buffer [odb::dbInst_create $balance_block $balance_master clkbal_${clock}_$added]
    set net [odb::dbNet_create $balance_block clkbal_${clock}_net_$added]
    $net setSigType CLOCK
    foreach term [$root getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
      }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set root $net
    incr added
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set mean [balance_mean_arrival $clock]
  }
  puts [format "clock balance: %s at %.1f ps after %d buffers, %s at %.1f ps" $clock $mean $added $reference $target]
}
