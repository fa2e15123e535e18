# the place-and-route tool's own commands, which the layout scripts call by purpose

# tracks on the cells' pin grid, after make_tracks
proc align_tracks_to_cells {} {
  align_tracks
}

# nets held to a range of routing layers, such as LOW-HIGH
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# repairs that leave nets as they are rather than buffer them against crosstalk
proc repair_without_noise_cures {} {
  set_signoff_parts -noise_cures 0
}
