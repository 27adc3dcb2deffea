# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, pins and tap cells
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/floorplan

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/scan/$design.odb
source $::env(SET_RC)

set ::SIGNOFF_MODE   $::env(FLOW_MODE)
set ::flow_test_free 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Cell area
# =============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cell area %.1f um2 in %d cells" $cell_area [llength [$block getInsts]]]

# =============================================================================
# Outline and pins of the level
# =============================================================================

source $::env(LEVEL_DIR)/outline.tcl
source $::env(MAKE_TRACKS)
source $::env(LEVEL_DIR)/pins.tcl

# =============================================================================
# Tap cells
# =============================================================================

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL)

write_db $out_dir/$design.odb
