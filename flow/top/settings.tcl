# floorplan
set core_sites 8200
set core_rows 776
set core_margin 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# macros
set macro_halo 2.0
set macro_orientations {R0 MY}
set lane_channel 10.0
set south_band 37.8
set bank_gap 12.0

# pins
set pin_layer_horizontal M6
set pin_layer_vertical M5

# taps
set tap_distance 25
set tap_reach 30

# power grid
set strap_layers {M5 M6 M7}
set supply_pin_layer M7

# scan
set scan_chains 18

# placement
set place_density 0.45

# clock tree
set port_buffers {noc_out_* BUFx6f_ASAP7_75t_R * BUFx2_ASAP7_75t_R}
set sram_masters fakeram_256x64
