# openroad script: a picture of the routed top from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(FLOW_BLOCK_LEF)
read_def $::env(FLOW_IN)

# The supply straps would cover the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width 640 $::env(FLOW_OUT)
