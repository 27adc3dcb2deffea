# -----------------------------------------------------------------------------
# clock_branches_grt.tcl
# Diagnostic: the clock branches of a top database after the clock tree, on
# estimated wires and after the flow's global route (grt.tcl's settings)
# -----------------------------------------------------------------------------

# IN_DB is the clock tree stage's database, OUT_DIR takes the guides and the
# routed database; the level's settings come from the environment as in the
# flow's stages. The global route takes about 45 minutes on the top.

set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source [file join [file dirname [info script]] .. .. flow scripts libraries.tcl]
read_db $::env(IN_DB)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)
source [file join [file dirname [info script]] clock_branches.tcl]
estimate_parasitics -placement
cbr::report place
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
cbr::report grt
report_worst_slack -max
report_worst_slack -min
write_guides $out_dir/$design.guide
write_db $out_dir/grt0.odb
