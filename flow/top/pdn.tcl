source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5, M6 and M7, block pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are spread apart, because pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Each lane's M5 supply straps are its pins, which the top's M6 straps cross and join.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells walker_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {M5 M6}

# The cache banks' supply pins are M4 stripes, which the core's M5 straps above them join.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $::env(FLOW_OUT)
