# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair at the slow and fast corners
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/cts

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/place/$design.odb
source $::env(SET_RC)

# The platform's clock wire (51 ohm/um) is M2-like; the tree runs on M5
set_wire_rc -clock -layer M5

set ::SIGNOFF_MODE   $::env(FLOW_MODE)
set ::flow_test_free 1
read_sdc $::env(SDC_FILE)

set_dont_use $::env(DONT_USE)

# =============================================================================
# Level hook
# =============================================================================

# A level may prepare the tree (the top lifts its SRAM clock pins off the
# net, so that the tree builder puts them on the register tree) and finish it
# after the build (cts_after).
proc cts_after {} {}
if {[file exists $::env(LEVEL_DIR)/cts.tcl]} {
  source $::env(LEVEL_DIR)/cts.tcl
}

# =============================================================================
# Clock tree
# =============================================================================

# LVT buffers: the tree is a small share of the cells, and its insertion
# delay is what the top must match at each lane.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf  $::env(CTS_ROOT_BUFFER) \
  -buf_list  $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

cts_after
repair_clock_nets
global_connect

estimate_parasitics -placement
detailed_placement
write_db $out_dir/${design}_tree.odb

# =============================================================================
# Repair with the propagated clock
# =============================================================================

# The SDC is read again with the tree built: the clock is propagated and the
# port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# SLVT is allowed from here, for the paths that RVT and LVT cannot close
set_dont_use $::env(DONT_USE)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 20 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out_dir/$design.odb

# =============================================================================
# Reports
# =============================================================================

foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $out_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
