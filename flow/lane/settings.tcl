# floorplan
set core_sites 1820
set core_rows 440
set core_margin 0.54
set signal_layers M2-M5
set clock_layers M4-M5

# macros
set macro_halo 2.0
set macro_orientations {R0 MY}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25
set tap_reach 30

# power grid
set strap_layers {M3 M5}
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.35

# scan
set scan_chains 4

# placement
set place_density 0.60

# clock tree
set port_buffers {* BUFx2_ASAP7_75t_R}
set sram_masters fakeram*
