# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid and supply connections
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/pdn

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/floorplan/$design.odb

# =============================================================================
# Supply connections
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Grid of the level
# =============================================================================

source $::env(LEVEL_DIR)/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$design.odb
