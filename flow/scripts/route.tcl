# -----------------------------------------------------------------------------
# route.tcl
# Detailed routing
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/route

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/grt/$design.odb
source $::env(SET_RC)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
if {![grt::have_routes]} {
  error "route.tcl: $design has no global routes"
}

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

if {![design_is_routed]} {
  error "route.tcl: $design has unrouted nets"
}
write_db $out_dir/$design.odb
