set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {$::env(FLOW_LEVEL_DIR) eq "top"}]
set lines {}

# The clock tree stage repairs hold to this margin, so a path under it at zero skew takes buffers of its own.
set hold_margin 15.0

# parasitics of the finish stage at both corners, or estimates after the clock tree stage
set spef $::env(COUNT_SPEF)
if {$spef eq "placement"} {
  estimate_parasitics -placement
} else {
  if {![file readable $spef]} {
    error "no parasitics at $spef"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }

  # A driver without parasitics is allowed only on a net that reaches nothing, such as an unused carry output.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "parasitics of $spef cover some nets only in part"
  }
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set term [[$block findInst [string range $name 0 $slash-1]] findITerm [string range $name $slash+1 end]]
      set net [$term getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "$name drives [$net getName] without parasitics from $spef"
    }
  }
}
lappend lines "configuration $::env(COUNT_CONFIGURATION)" "level $::env(FLOW_LEVEL_DIR)" \
  "database $::env(FLOW_IN)" "parasitics $spef"

# totals
set placed 0
set area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [$master getType] eq "BLOCK"} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr placed
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hold repair names its buffers hold<N>, and no other cell takes that prefix.
set buffers {}
set buffer_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set master [$inst getMaster]
  if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [$master getName]]} {
    error "$name ([$master getName]) is not a buffer of hold repair"
  }
  lappend buffers $name
  set buffer_area [expr {$buffer_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend lines "hold_buffers [llength $buffers]" "hold_buffer_area [format %.1f $buffer_area]" \
  "placed_cells $placed" "standard_cell_area [format %.1f $area]" "tap_cells $taps"

# clock gate and leaf buffer of a clock net, back through the tree's buffers and inverters
proc clock_origin {net} {
  global origins
  set key [$net getName]
  if {[info exists origins($key)]} {
    return $origins($key)
  }
  set leaf ""
  set gate ""
  set current $net
  for {set depth 0} {$depth < 64 && $gate eq ""} {incr depth} {
    if {[llength [$current getBTerms]] > 0} {
      set gate ungated
      if {$leaf eq ""} {
        set leaf [[lindex [$current getBTerms] 0] getName]
      }
      break
    }
    set driver ""
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$current getName] has no driver"
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set current [[$driver findITerm A] getNet]
    } else {
      error "the clock of [$net getName] passes $master"
    }
  }
  if {$gate eq ""} {
    error "the clock of [$net getName] reaches no gate or port"
  }
  set origins($key) [list $gate $leaf]
  return $origins($key)
}

proc flop_origin {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [clock_origin [[$inst findITerm CLK] getNet]]
}

# Partitions are the blocks whose timing views this session read from the block's libraries.
set block_libs {}
foreach corner $corners {
  set variable FLOW_BLOCK_LIB_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    lappend block_libs [file normalize $::env($variable)]
  }
}
set partition_masters {}
foreach cell [get_lib_cells */*] {
  if {[file normalize [get_property $cell filename]] in $block_libs} {
    lappend partition_masters [get_property $cell name]
  }
}

# kind, instance and pin of a path's start or end
proc pin_kind {pin} {
  global sram_masters partition_masters
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin] [get_full_name $pin]]
  }
  set name [get_full_name [get_property $pin instance]]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set pin_name [get_property $pin name]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set kind [dict get {SI scan_input D register Q register QN register SE scan_enable CLK clock} $pin_name]
  } elseif {[string match ICG* [$master getName]]} {
    set kind clock_gate
  } elseif {[string match $sram_masters [$master getName]]} {
    set kind sram
  } elseif {[$master getName] in $partition_masters} {
    set kind partition
  } else {
    set kind cell:[$master getName]
  }
  return [list $kind $name $pin_name]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_full_name $clock]
}

# groups of each level
if {$top} {
  set families {cfg_to_core scan_inputs block_inputs bank_inputs lane_outputs other untimed}
  set groups {
    cfg_to_core/registers cfg_to_core/clock_gates
    scan_inputs/same_leaf scan_inputs/same_gate scan_inputs/other_gate scan_inputs/lane_scan_outputs scan_inputs/scan_in_ports
    block_inputs/mem_rdata block_inputs/other_core_ports
    bank_inputs/core_registers
    lane_outputs/top_registers
    other/core_registers other/core_to_cfg other/cfg_registers other/noc_registers other/core_clock_gates
    other/core_outputs other/cfg_outputs other/noc_outputs other/cfg_ports other/noc_ports other/lane_inputs
    other/bank_outputs
    untimed/no_path
  }
  set traced bank_inputs/core_registers
} else {
  set families {scan_inputs block_inputs sram_inputs block_outputs other untimed}
  set groups {
    scan_inputs/same_leaf scan_inputs/same_gate scan_inputs/other_gate scan_inputs/scan_in_ports
    block_inputs/registers
    sram_inputs/registers
    block_outputs/registers
    other/registers other/clock_gates other/sram_outputs other/ports_to_srams other/ports_to_outputs
    other/ports_to_clock_gates
    untimed/no_path
  }
  set traced sram_inputs/registers
}
set clock_labels {clk_core core clk_cfg cfg clk_noc noc}

# Each buffer goes to the group of the worst early path through it, over both corners.
set group_of {}
set path_of {}
foreach name $buffers {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set worst ""
  foreach end [find_timing_paths -through $output -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    dict set group_of $name untimed/no_path
    continue
  }
  lassign [pin_kind [get_property $worst startpoint]] from from_inst from_pin
  lassign [pin_kind [get_property $worst endpoint]] to to_inst to_pin
  set from_clock [clock_name [get_property $worst startpoint_clock]]
  set to_clock [clock_name [get_property $worst endpoint_clock]]
  set route "$from $from_clock -> $to $to_clock"
  set group ""

  # shift paths
  if {$to eq "scan_input"} {
    if {$from eq "register"} {
      lassign [flop_origin $from_inst] from_gate from_leaf
      lassign [flop_origin $to_inst] to_gate to_leaf
      if {$from_leaf eq $to_leaf && $from_gate eq $to_gate} {
        set group scan_inputs/same_leaf
      } elseif {$from_gate eq $to_gate} {
        set group scan_inputs/same_gate
      } elseif {$from_leaf ne $to_leaf} {
        set group scan_inputs/other_gate
      }
    } elseif {$from eq "port"} {
      set group scan_inputs/scan_in_ports
    } elseif {$top && $from eq "partition"} {
      set group scan_inputs/lane_scan_outputs
    }
  } elseif {$top} {
    if {$from eq "register" && $from_clock eq "clk_cfg" && $to_clock eq "clk_core"} {
      if {$to eq "register"} {
        set group cfg_to_core/registers
      } elseif {$to eq "clock_gate"} {
        set group cfg_to_core/clock_gates
      }
    } elseif {$from eq "port" && $to eq "register" && $from_clock eq "clk_core" && $to_clock eq "clk_core"} {
      if {[string match mem_rdata* $from_inst]} {
        set group block_inputs/mem_rdata
      } else {
        set group block_inputs/other_core_ports
      }
    } elseif {$from eq "register" && $to eq "sram" && $from_clock eq "clk_core"} {
      set group bank_inputs/core_registers
    } elseif {$from eq "partition" && $to eq "register"} {
      set group lane_outputs/top_registers
    } elseif {$to eq "partition"} {
      set group other/lane_inputs
    } elseif {$from eq "register" && $to eq "register"} {
      if {$from_clock eq "clk_core" && $to_clock eq "clk_cfg"} {
        set group other/core_to_cfg
      } elseif {$from_clock eq $to_clock && [dict exists $clock_labels $from_clock]} {
        set group other/[dict get $clock_labels $from_clock]_registers
      }
    } elseif {$from eq "register" && $to eq "clock_gate" && $from_clock eq "clk_core" && $to_clock eq "clk_core"} {
      set group other/core_clock_gates
    } elseif {$from eq "register" && $to eq "port" && [dict exists $clock_labels $from_clock]} {
      set group other/[dict get $clock_labels $from_clock]_outputs
    } elseif {$from eq "port" && $to eq "register" && $from_clock eq $to_clock && $from_clock in {clk_cfg clk_noc}} {
      set group other/[dict get $clock_labels $from_clock]_ports
    } elseif {$from eq "sram" && $to eq "register"} {
      set group other/bank_outputs
    }
  } else {
    if {$from eq "port" && $to eq "register"} {
      set group block_inputs/registers
    } elseif {$from eq "register" && $to eq "sram"} {
      set group sram_inputs/registers
    } elseif {$from eq "register" && $to eq "port"} {
      set group block_outputs/registers
    } elseif {$from eq "register" && $to eq "register"} {
      set group other/registers
    } elseif {$from eq "register" && $to eq "clock_gate"} {
      set group other/clock_gates
    } elseif {$from eq "sram" && $to eq "register"} {
      set group other/sram_outputs
    } elseif {$from eq "port" && $to eq "sram"} {
      set group other/ports_to_srams
    } elseif {$from eq "port" && $to eq "port"} {
      set group other/ports_to_outputs
    } elseif {$from eq "port" && $to eq "clock_gate"} {
      set group other/ports_to_clock_gates
    }
  }
  if {$group eq "" || $group ni $groups} {
    error "$name has no group: $route, from $from_inst/$from_pin to $to_inst/$to_pin"
  }
  dict set group_of $name $group
  dict set path_of $name [list $from_inst $from_pin $from_clock $to_inst $to_pin $to_clock]
}

# counts by group, family, master, clocks and port
set count {}
foreach key [concat $families $groups] {
  dict set count $key 0
}
set masters {}
set group_masters {}
set group_clocks {}
set buses {}
foreach name $buffers {
  set group [dict get $group_of $name]
  set master [[[$block findInst $name] getMaster] getName]
  dict incr count $group
  dict incr count [lindex [split $group /] 0]
  dict incr masters $master
  dict incr group_masters "$group $master"
  if {[dict exists $path_of $name]} {
    lassign [dict get $path_of $name] from_inst from_pin from_clock to_inst to_pin to_clock
    dict incr group_clocks "$group $from_clock $to_clock"
    if {[string match block_inputs/* $group]} {
      dict incr buses "block_input_bus [regsub {\[.*} $from_inst {}]"
    } elseif {[string match lane_outputs/* $group]} {
      dict incr buses "lane_output_bus [regsub {\[.*} $from_pin {}]"
    }
  }
}
set total 0
foreach family $families {
  incr total [dict get $count $family]
}
if {$total != [llength $buffers]} {
  error "groups hold $total buffers of [llength $buffers]"
}
foreach family $families {
  lappend lines "family $family [dict get $count $family]"
}
foreach group $groups {
  lappend lines "group $group [dict get $count $group]"
}
foreach key [lsort [dict keys $masters]] {
  lappend lines "master $key [dict get $masters $key]"
}
foreach key [lsort [dict keys $group_masters]] {
  lappend lines "group_master $key [dict get $group_masters $key]"
}
foreach key [lsort [dict keys $group_clocks]] {
  lappend lines "group_clocks $key [dict get $group_clocks $key]"
}
foreach key [lsort [dict keys $buses]] {
  lappend lines "$key [dict get $buses $key]"
}

# one early path at the fast corner, from the timer's JSON report, with times in ps
proc fast_path {args} {
  with_output_to_variable text {report_checks {*}$args -path_delay min -scenes fast -format json -digits 4}
  set path {}
  set section ""
  set instance ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} continue
    if {[regexp {"(startpoint|endpoint)": "(.*)",?$} $line -> key value]} {
      dict set path $key $value
    } elseif {[regexp {"(instance|pin)": "(.*)",?$} $line -> key value]} {
      set $key $value
    } elseif {[regexp {"arrival": (\S+?),?$} $line -> value]} {
      dict lappend path $section [list $instance $pin [expr {$value * 1e12}]]
    } elseif {[regexp {"(data_arrival_time|crpr|margin|required_time|slack)": (\S+?),?$} $line -> key value]} {
      dict set path $key [expr {$value * 1e12}]
    }
  }
  foreach key {source_clock_path source_path target_clock_path data_arrival_time margin required_time slack} {
    if {![dict exists $path $key]} {
      error "no early path at the fast corner for: $args"
    }
  }
  return $path
}

proc add_up {name key values} {
  upvar $name sums
  foreach {field value} $values {
    dict set sums $key $field [expr {([dict exists $sums $key $field] ? [dict get $sums $key $field] : 0) + $value}]
  }
}

# Each traced buffer's path at the fast corner, split into clock arrivals, the SRAM pin's hold and the delay
# without hold buffers. A path that would miss the margin even at zero skew takes buffers for the SRAM's own
# hold, the others for skew.
set traced_by_end {}
set traced_count {}
set units {}
set srams {}
set cause_count {}
set causes {own_hold 0 skew 0}
set met_unpadded 0
foreach name $buffers {
  if {[dict get $group_of $name] ne $traced} continue
  lassign [dict get $path_of $name] from_inst from_pin from_clock to_inst to_pin to_clock
  set endpoint $to_inst/$to_pin
  set path [fast_path -through [get_pins $name/Y] -to [get_pins $endpoint]]
  set launch [lindex [dict get $path source_clock_path] end 2]
  set capture [lindex [dict get $path target_clock_path] end 2]

  # the last stage of each clock path, from the input of the cell that drives the clock pin
  set launch_stage [expr {$launch - [lindex [dict get $path source_clock_path] end-2 2]}]
  set capture_stage [expr {$capture - [lindex [dict get $path target_clock_path] end-2 2]}]

  set hold [expr {-[dict get $path margin]}]
  set crpr [expr {[dict exists $path crpr] ? -[dict get $path crpr] : 0.0}]
  set uncertainty [expr {[dict get $path required_time] - $capture - $hold + $crpr}]
  set padding 0.0
  set previous ""
  foreach point [dict get $path source_path] {
    lassign $point instance pin arrival
    if {[regexp {^hold[0-9]+$} $instance] && $previous ne "" && [lindex $previous 0] eq $instance} {
      set padding [expr {$padding + $arrival - [lindex $previous 2]}]
    }
    set previous $point
  }
  set delay [expr {[dict get $path data_arrival_time] - $launch - $padding}]
  set zero_skew [expr {$delay - $hold - $uncertainty}]
  set cause [expr {$zero_skew < $hold_margin ? "own_hold" : "skew"}]

  # the path's shortfall without its buffers, split into what zero skew would leave and the rest
  set unpadded [expr {$zero_skew - ($capture - $launch) + $crpr}]
  set shortfall [expr {max(0.0, $hold_margin - $unpadded)}]
  set own_shortfall [expr {min($shortfall, max(0.0, $hold_margin - $zero_skew))}]
  set skew_shortfall [expr {$shortfall - $own_shortfall}]
  dict incr causes $cause
  if {$shortfall == 0.0} {
    incr met_unpadded
  }
  set register [lindex [split [dict get $path startpoint] /] 0]
  set gate [lindex [flop_origin $register] 0]
  set record [list $register $gate $launch $capture $launch_stage $capture_stage $hold $uncertainty $delay $zero_skew \
    $own_shortfall $skew_shortfall $cause [dict get $path slack]]

  set key $to_inst/$to_pin
  if {![dict exists $traced_by_end $key] || [lindex [dict get $traced_by_end $key] end] > [lindex $record end]} {
    dict set traced_by_end $key $record
  }
  dict incr traced_count $key
  set parts [split [string map {\\ {}} $register] .]
  set unit [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 end-1] .] {[*]}]
  if {$unit eq ""} {
    set unit $level
  }
  set bus [regsub {[\[$].*} [lindex $parts end] {}]
  set unit_key [list $unit $bus [regsub -all {\[[0-9]+\]} [string map {\\ {}} $gate] {[*]}]]
  dict incr cause_count $unit_key,$cause
  add_up units $unit_key [list buffers 1 skew [expr {$capture - $launch}] zero_skew $zero_skew hold $hold \
    delay $delay launch $launch capture $capture launch_stage $launch_stage capture_stage $capture_stage \
    shortfall_own $own_shortfall shortfall_skew $skew_shortfall]
  dict set units $unit_key ends $key 1
  add_up srams $to_inst [list buffers 1 capture $capture capture_stage $capture_stage launch $launch]
  dict set srams $to_inst ends $key 1
}
lappend lines "traced_group $traced" "traced_buffers [expr {[dict get $causes own_hold] + [dict get $causes skew]}]" \
  "traced_cause own_hold [dict get $causes own_hold]" "traced_cause skew [dict get $causes skew]" \
  "traced_met_without_buffers $met_unpadded"
foreach unit_key [lsort [dict keys $units]] {
  set record [dict get $units $unit_key]
  set buffers_here [dict get $record buffers]
  lassign $unit_key unit bus gate
  set line "traced_unit $unit register $bus gate $gate buffers $buffers_here endpoints [dict size [dict get $record ends]]"
  foreach cause {own_hold skew} {
    append line " $cause [expr {[dict exists $cause_count $unit_key,$cause] ? [dict get $cause_count $unit_key,$cause] : 0}]"
  }
  foreach field {launch capture launch_stage capture_stage skew hold delay zero_skew shortfall_own shortfall_skew} {
    append line " ${field}_mean [format %.1f [expr {[dict get $record $field] / $buffers_here}]]"
  }
  lappend lines $line
}
foreach sram [lsort -dictionary [dict keys $srams]] {
  set record [dict get $srams $sram]
  set buffers_here [dict get $record buffers]
  set line "traced_sram $sram buffers $buffers_here endpoints [dict size [dict get $record ends]]"
  foreach field {launch capture capture_stage} {
    append line " ${field}_mean [format %.1f [expr {[dict get $record $field] / $buffers_here}]]"
  }
  lappend lines $line
}
foreach key [lsort -dictionary [dict keys $traced_by_end]] {
  lassign [dict get $traced_by_end $key] register gate launch capture launch_stage capture_stage hold uncertainty delay \
    zero_skew own_shortfall skew_shortfall cause slack
  lappend lines [format "traced_end %s buffers %d launch %s gate %s launch_clock %.1f capture_clock %.1f launch_stage %.1f capture_stage %.1f skew %.1f hold %.1f uncertainty %.1f delay_without_hold_buffers %.1f zero_skew_slack %.1f shortfall_own %.1f shortfall_skew %.1f slack %.1f cause %s" \
    $key [dict get $traced_count $key] $register [string map {\\ {}} $gate] $launch $capture $launch_stage \
    $capture_stage [expr {$capture - $launch}] $hold $uncertainty $delay $zero_skew $own_shortfall $skew_shortfall \
    $slack $cause]
}

# scan flops by clock, threshold and drive
set flops {}
set flop_masters {}
set clock_slews {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFH(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive threshold]} continue
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocks [lsort [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by '$clocks'"
  }
  dict incr flops "[lindex $clocks 0] $threshold $drive"
  dict incr flop_masters $master
  lappend clock_slews [get_property $clock_pin slew_min_rise]
}
foreach clock [lsort -unique [lmap key [dict keys $flops] {lindex $key 0}]] {
  foreach threshold {R L SL} {
    foreach drive {x1 x2 x3 x4} {
      set key "$clock $threshold $drive"
      lappend lines "scan_flops $key [expr {[dict exists $flops $key] ? [dict get $flops $key] : 0}]"
    }
  }
}

# wire capacitance of the nets that join a flop's QN straight to another flop's SI
set shift_wires {}
set shift_only_wires {}
foreach pin [get_pins -hierarchical */SI] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [get_property $drivers name] ne "QN"} continue
  if {![string match SDFH* [get_property [get_property $drivers instance] ref_name]]} continue
  set wire [get_property $net wire_capacitance]
  lappend shift_wires $wire
  if {[llength [get_pins -of_objects $net]] == 2} {
    lappend shift_only_wires $wire
  }
}
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    error "median of no values"
  }
  return [expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
set shift_wire [median $shift_wires]
set clock_slew [median $clock_slews]
lappend lines [format "shift_wire_median %.3f nets %d" $shift_wire [llength $shift_wires]] \
  [format "flop_clock_slew_median %.2f" $clock_slew]
if {[llength $shift_only_wires] > 0} {
  lappend lines [format "shift_only_wire_median %.3f nets %d" [median $shift_only_wires] [llength $shift_only_wires]]
} else {
  lappend lines "shift_only_wire_median none nets 0"
}

# Zero-skew shift slack of each scan flop type: probe pairs on one ideal clock, in memory only and never
# written, with the median wire as a lumped load and the constraints' early derates. The last pair is the
# review note's SLVT flop at 1.44 fF.
set present [lsort [dict keys $flop_masters]]
set review SDFHx1_ASAP7_75t_SL
set pairs {}
foreach launch $present {
  foreach capture $present {
    lappend pairs [list $launch $capture $shift_wire]
  }
}
lappend pairs [list $review $review 1.44]
set probe_pins {}
set index 0
foreach pair $pairs {
  lassign $pair launch capture wire
  set launch_inst [odb::dbInst_create $block [$db findMaster $launch] probe_launch_$index]
  set capture_inst [odb::dbInst_create $block [$db findMaster $capture] probe_capture_$index]
  set net [odb::dbNet_create $block probe_shift_$index]
  [$launch_inst findITerm QN] connect $net
  [$capture_inst findITerm SI] connect $net
  lappend probe_pins probe_launch_$index/CLK probe_capture_$index/CLK
  incr index
}
create_clock -name probe -period [get_property [get_clocks clk_core] period] [get_pins $probe_pins]
set_clock_uncertainty -hold 8 [get_clocks probe]
set_clock_transition $clock_slew [get_clocks probe]
set index 0
foreach pair $pairs {
  set_load [lindex $pair 2] [get_nets probe_shift_$index]
  incr index
}

proc probe_figures {args} {
  global hold_margin
  set path [fast_path {*}$args]
  set slack [dict get $path slack]
  return [format "clock_to_qn %.1f si_hold %.1f slack %.1f below_margin %.1f" [lindex [dict get $path source_path] 0 2] \
    [expr {-[dict get $path margin]}] $slack [expr {$hold_margin - $slack}]]
}

set worst {}
set same {}
for {set index 0} {$index < [llength $pairs] - 1} {incr index} {
  lassign [lindex $pairs $index] launch capture wire
  set figures [probe_figures -to [get_pins probe_capture_$index/SI]]
  lappend lines [format "shift_probe %s capture %s wire %.3f %s" $launch $capture $wire $figures]
  set slack [lindex $figures 5]
  if {$launch eq $capture} {
    dict set same $launch $slack
  }
  if {![dict exists $worst $launch] || [lindex [dict get $worst $launch] 1] > $slack} {
    dict set worst $launch [list $capture $slack]
  }
}
foreach launch $present {
  lappend lines "shift_same $launch slack [dict get $same $launch]"
  lassign [dict get $worst $launch] capture slack
  lappend lines "shift_worst $launch capture $capture slack $slack"
}
set capture_pin [get_pins probe_capture_$index/SI]
lappend lines "review_probe $review wire 1.440 [probe_figures -to $capture_pin]"
foreach edge {rise fall} {
  lappend lines "review_probe_$edge [probe_figures -${edge}_to $capture_pin]"
}

# written whole, or not at all
set report $::env(COUNT_REPORT)
file mkdir [file dirname $report]
set stream [open $report.new w]
puts $stream [join $lines \n]
close $stream
file rename -force $report.new $report
