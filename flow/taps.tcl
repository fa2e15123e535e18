source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/$::env(FLOW_LEVEL_DIR)/settings.tcl

# stock taps
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The stock insertion can leave a row piece under 14 um without a tap, so any such piece gets one in its middle.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend tap_boxes [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap_box $tap_boxes {
    if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set name short_row_tap_$added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "short row taps: $added"

write_db $::env(FLOW_OUT)
