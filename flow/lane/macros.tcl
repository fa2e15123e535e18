source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/lane/settings.tcl

# Every macro stands flush with a core edge, its pin side (the left edge in R0) turned to the logic that it
# serves. The west column holds the position stack with segment buffers 0 and 1 above it, the east column
# segment buffers 2 and 3 at the same height.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set buffers [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_128x64"] {get_full_name $cell}]]
set stack [get_full_name [lindex [get_cells -filter "ref_name == fakeram7_64x256"] 0]]
set buffer_master [[ord::get_db] findMaster fakeram7_128x64]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set stack_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]

place_macro -macro_name $stack -location [list $core_left $core_bottom] -orientation MY
set buffer_bottom [expr {$core_bottom + $stack_height}]
place_macro -macro_name [lindex $buffers 0] -location [list $core_left $buffer_bottom] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list $core_left [expr {$buffer_bottom + $buffer_height}]] -orientation MY
set east [expr {$core_right - $buffer_width}]
place_macro -macro_name [lindex $buffers 2] -location [list $east $buffer_bottom] -orientation R0
place_macro -macro_name [lindex $buffers 3] -location [list $east [expr {$buffer_bottom + $buffer_height}]] -orientation R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_OUT)
