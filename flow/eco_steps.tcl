# timing of a routed database on extracted wires, with the parasitics written beside the stage's database
proc time_extracted {reports} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports.spef
  foreach corner $corners {
    read_spef -corner $corner $reports.spef
  }
  report_worst_slack -max -digits 1 > $reports.before.txt
  report_worst_slack -min -digits 1 >> $reports.before.txt
}

# routing of the nets that an ECO opened, then the fillers again
proc route_changes {reports top_layer} {
  global_route -end_incremental -congestion_report_file $reports.congestion.rpt
  detailed_route -output_drc $reports.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
  check_placement -verbose
  global_connect
}
