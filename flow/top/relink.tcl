# The top was placed against the placed lane's abstract, and the routed lane moved some of its pins off its
# supply straps. The placed top is therefore read again from its DEF with the routed lane's abstract, since
# a database keeps the abstract that it was made with.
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

# the supply connections of cells to come, which a DEF does not keep
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(FLOW_OUT)
