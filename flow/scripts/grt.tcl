# -----------------------------------------------------------------------------
# grt.tcl
# Global routing, repair on its parasitics, and the congestion report
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/grt

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/cts/$design.odb
source $::env(SET_RC)
set_wire_rc -clock -layer M5

set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

# =============================================================================
# Global routing
# =============================================================================

# The clock tree was built with its wires estimated on M5. A level whose
# clock nets would otherwise take the lower layers through congested
# stretches holds them to CLOCK_ROUTING_LAYERS.
set clock_layers $::env(ROUTING_LAYERS)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $clock_layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $out_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
puts "Global route, before repair:"
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Clock balance
# =============================================================================

# The tree was balanced on estimated wires, and the global router's wires
# put some clock gates' registers and some lanes well off the top's mean
# arrival. A level that sets CLOCK_BALANCE moves such clock gates to earlier
# or later taps and puts delay ahead of early lanes on these parasitics,
# before repair judges the data paths (flow/scripts/clock_balance.tcl).
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
  set block [ord::get_db_block]
  global_route -start_incremental
  source [file join [file dirname [info script]] clock_balance.tcl]
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_clock.rpt
  # The step edits the database outside the resizer, which leaves the
  # estimator's record of changed nets in a state that the next repair
  # refuses (EST-0104); estimating on placement first clears it.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "Global route, after the clock balance:"
  report_worst_slack -max
  report_worst_slack -min
}

# =============================================================================
# Repair
# =============================================================================

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 20 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_timing.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing

puts "Global route, after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $out_dir/$design.guide
write_db $out_dir/$design.odb

foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $out_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
