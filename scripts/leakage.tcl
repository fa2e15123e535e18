source $::env(FLOW_SCRIPTS)/load.tcl

# leakage of the level's own standard cells at each corner, from the power report's groups
set lines [list "configuration $::env(COUNT_CONFIGURATION)" "database $::env(FLOW_IN)"]
foreach corner $corners {
  with_output_to_variable text {report_power -corner $corner}
  set total 0.0
  set found 0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> watts] || ![string is double -strict $watts]} {
      error "no leakage of $group at $corner"
    }
    lappend lines "leakage_uw $corner [string tolower $group] [format %.2f [expr {$watts * 1e6}]]"
    set total [expr {$total + $watts * 1e6}]
  }
  lappend lines "leakage_uw $corner standard_cells [format %.2f $total]"
}

set report $::env(COUNT_REPORT)
set stream [open $report.new w]
puts $stream [join $lines \n]
close $stream
file rename -force $report.new $report
