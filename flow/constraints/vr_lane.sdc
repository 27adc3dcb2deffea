# -----------------------------------------------------------------------------
# vr_lane.sdc
# Timing constraints of the lane partition
# -----------------------------------------------------------------------------

# Times in ps, capacitances in fF, as in the ASAP7 views.

# =============================================================================
# Mode
# =============================================================================

if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} else {
  set sdc_mode $::env(SIGNOFF_MODE)
}

switch $sdc_mode {
  func    { set sdc_period 941;  set sdc_test 0 }
  shift   { set sdc_period 4000; set sdc_test 1 }
  default { error "vr_lane.sdc: unknown mode $sdc_mode" }
}

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Test control
# =============================================================================

# The implementation flow sets flow_test_free and leaves both pins free, so
# that scan_en is buffered and scan paths get hold repair. Each sign-off mode
# holds them by case analysis.
if {[info exists ::flow_test_free] && $::flow_test_free} {
  # scan_en switches only between shift and capture, under the tester's slow
  # clock, so its tree is timed over four cycles, not sized for 941 ps
  set_multicycle_path 4 -setup -from [get_ports scan_en]
  set_multicycle_path 3 -hold  -from [get_ports scan_en]
} else {
  # scan_en is 0 in func, where the scan paths are idle, and 1 in shift
  set_case_analysis $sdc_test [get_ports scan_en]
  # test_mode is unused in the lane and follows scan_en, as the tester drives it
  set_case_analysis $sdc_test [get_ports test_mode]
}

# =============================================================================
# Ports
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every lane port is registered at both ends. The top's side of a path is a
# register (about 110 ps clock to output at SS) and up to 300 um of repeated
# wire (about 250 ps), with setup and skew on top, so 60% of the period
# (565 ps in func) is given to the top. The lane keeps 40% less the setup
# uncertainty (348 ps) for its port buffer, wire and boundary register.
set port_budget [expr {round(0.6 * $sdc_period)}]

# Broadcast, output, coverage and test ports alike
set_input_delay  {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
