source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/lane/settings.tcl

# Every macro stands flush with a core edge, its pin side (the left edge in R0) turned to the logic that it
# serves. The west column holds the position stack with segment buffers 0 and 1 above it, the east column
# segment buffers 2 and 3 at the same height. Stacked macros keep one row apart, because an SRAM's lowest
# pin lies 0.048 um above its edge and the M4 obstruction of the macro below needs 0.072 um of spacing.
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set buffers [lsort [lmap cell [get_cells -filter "ref_name == fakeram7_128x64"] {get_full_name $cell}]]
set stack [get_full_name [lindex [get_cells -filter "ref_name == fakeram7_64x256"] 0]]
set buffer_master [[ord::get_db] findMaster fakeram7_128x64]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set stack_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]

set row [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

place_macro -macro_name $stack -location [list $core_left $core_bottom] -orientation MY
set buffer_bottom [expr {$core_bottom + $stack_height + $row}]
set upper_bottom [expr {$buffer_bottom + $buffer_height + $row}]
place_macro -macro_name [lindex $buffers 0] -location [list $core_left $buffer_bottom] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list $core_left $upper_bottom] -orientation MY
set east [expr {$core_right - $buffer_width}]
place_macro -macro_name [lindex $buffers 2] -location [list $east $buffer_bottom] -orientation R0
place_macro -macro_name [lindex $buffers 3] -location [list $east $upper_bottom] -orientation R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_OUT)
