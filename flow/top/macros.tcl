source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/top/settings.tcl
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# lanes in one row across the middle, west to east by index, with equal channels between them and equal
# margins at the sides
set lanes [lsort [lmap cell [get_cells -filter "ref_name == walker_lane"] {get_full_name $cell}]]
set lane_master [[ord::get_db] findMaster walker_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set row_width [expr {[llength $lanes] * $lane_width + ([llength $lanes] - 1) * $lane_channel}]
set lane_left [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
set lane_left [expr {round($lane_left / 0.054) * 0.054}]
set lane_bottom [expr {$core_bottom + $south_band}]
set x $lane_left
foreach lane $lanes {
  place_macro -macro_name $lane -location [list $x $lane_bottom] -orientation R0
  set x [expr {$x + $lane_width + $lane_channel}]
}

# Cache banks stand in back-to-back pairs flush with the north edge, centred under the mem_ pins. Each pair
# turns its pin sides (R0 west, MY east) outwards, towards the crossbar and refill logic in the gaps.
set banks [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pairs [expr {[llength $banks] / 2}]
set cluster_width [expr {$pairs * 2 * $bank_width + ($pairs - 1) * $bank_gap}]
set x [expr {round(($core_left + $core_right - $cluster_width) / 2 / 0.054) * 0.054}]
set bank_bottom [expr {$core_top - $bank_height - 0.048}]
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $bank_bottom] -orientation R0
  place_macro -macro_name $east -location [list [expr {$x + $bank_width}] $bank_bottom] -orientation MY
  set x [expr {$x + 2 * $bank_width + $bank_gap}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The NoC stages are fenced into the channels that their budget gives them: stage 0 between lanes 0 and 1,
# stage 1 between lanes 2 and 3.
set block [ord::get_db_block]
foreach {stage west east} {u_noc_stage0 0 1 u_noc_stage1 2 3} {
  set west_box [[$block findInst [lindex $lanes $west]] getBBox]
  set east_box [[$block findInst [lindex $lanes $east]] getBBox]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
  set group [odb::dbGroup_create $region $stage]
  foreach cell [get_cells $stage.*] {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  $region setRegionType EXCLUSIVE
}

write_db $::env(FLOW_OUT)
