source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/lane/settings.tcl

initialize_floorplan -site asap7sc7p5t -sites $core_sites -rows $core_rows -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks_to_cells

write_db $::env(FLOW_OUT)
