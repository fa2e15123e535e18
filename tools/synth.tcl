set top $env(TOP)
set out $env(OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set thresholds {R L SL}

# slow corner libraries, macros last
set libs {}
foreach vt $thresholds {
  set flavour [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122} {
    lassign [split $group _] name date
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}_SS_nldm_$date.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $env(MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}
if {[info exists env(BLOCK_LIB)] && $env(BLOCK_LIB) ne ""} {
  lappend libs $env(BLOCK_LIB)
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set_thread_count $env(THREADS)

# cells kept out
# Only rising-edge flops whose scan twin has the same pins stay, because the scan flops are swapped in by
# the layout flow: DFFHQNx1 to x3 become SDFHx1 to x3.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# sources
set rtl_options [list -top $top]
if {[info exists env(BLOCK)] && $env(BLOCK) ne ""} {
  lappend rtl_options -blackbox $env(BLOCK)
}
read_rtl {*}$rtl_options {*}$env(SOURCES)

# registers as written, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SDC)
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
