# The NoC nets that cross the lanes, from the ports to the stages and from stage 0 to stage 1, go on M6 and
# M7 above the lanes, where the lanes have no metal.
set noc_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match noc_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend noc_nets [[$bterm getNet] getName]
  }
}
foreach flop [get_cells {u_noc_stage0.*}] {
  set output [get_pins -quiet -of_objects $flop -filter "direction == output"]
  if {[llength $output] > 0} {
    lappend noc_nets [get_full_name [get_nets -of_objects $output]]
  }
}
hold_net_layers [get_nets $noc_nets] M6-M7
puts "NoC nets on M6 and M7: [llength $noc_nets]"
