# a hand-off SDC read alone by the timer, with its level's netlist and slow views
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_LEVEL)
puts "reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
report_checks -path_delay max -digits 1 -format end -group_path_count 1
puts "clocks: [llength [all_clocks]]"
