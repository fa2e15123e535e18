# Lane settings with four deliberate faults, which the floorplan check must report: signals on M7,
# macros in MX, three scan chains and a tap reach of 40 um.

# floorplan
set core_sites 1668
set core_rows 440
set core_margin 0.54
set signal_layers M2-M7
set clock_layers M4-M5

# macros
set macro_halo 2.0
set macro_orientations {R0 MX}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_distance 25
set tap_reach 40

# power grid
set strap_layers {M3 M5}
set supply_pin_layer M5

# scan
set scan_chains 3

# placement
set place_density 0.60
