# libraries, corners and the design of one stage
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_HOOKS)
set level $::env(FLOW_LEVEL)

# lef
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
  read_lef $::env(FLOW_BLOCK_LEF)
}

# setup at the slow corner, hold at the fast one; a view of the block is written one corner a session
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122} {
      lassign [split $group _] name date
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  set block_lib FLOW_BLOCK_LIB_[string toupper $corner]
  if {[info exists ::env($block_lib)]} {
    read_liberty -corner $corner $::env($block_lib)
  }
}

# design
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_verilog $::env(FLOW_IN)
  link_design $level
}

# constraints
# Layout leaves scan_en free, so that shift paths through the scan inputs get hold repair too. Its own paths
# to the scan enables are false here, because it is static in every mode that is signed off.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
