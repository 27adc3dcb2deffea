# -----------------------------------------------------------------------------
# global_place.tcl
# Port buffers and timing-driven global placement
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/place

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/pdn/$design.odb
source $::env(SET_RC)

set ::SIGNOFF_MODE   $::env(FLOW_MODE)
set ::flow_test_free 1
read_sdc $::env(SDC_FILE)

# SLVT is left to timing repair after the clock tree
set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# =============================================================================
# Buffers
# =============================================================================

# The mapper's buffers are removed, since repair buffers the placed nets again
remove_buffers
buffer_ports

# =============================================================================
# Global placement
# =============================================================================

global_placement \
  -timing_driven \
  -routability_driven \
  -density $::env(PLACE_DENSITY)

# New buffers join the supply nets by the grid's rules
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/${design}_global.odb
