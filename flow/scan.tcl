source $::env(FLOW_SCRIPTS)/load.tcl

# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on scan_en. Both have only QN, so the
# logic is unchanged. Until the chains are stitched, each SI takes the flop's own QN, a stand-in that keeps the
# shift path timed. A scan flop joins its flop's group, so a fenced flop stays in its fence.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  $scan setOrient [$inst getOrient]
  $scan setLocation {*}[$inst getLocation]
  $scan setPlacementStatus [$inst getPlacementStatus]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan flops: $swapped"
global_connect

write_db $::env(FLOW_OUT)
