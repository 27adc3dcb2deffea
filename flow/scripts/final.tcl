# -----------------------------------------------------------------------------
# final.tcl
# Filler cells and the final database, DEF and netlist
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/final

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/route/$design.odb
source $::env(SET_RC)

# Fillers have no pins and only the rails on M1, so they go in after
# detailed routing without touching a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v
