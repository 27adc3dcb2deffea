# -----------------------------------------------------------------------------
# itapua_vr.sdc
# Timing constraints of the top level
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
  default { error "itapua_vr.sdc: unknown mode $sdc_mode" }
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

# The SRAM macros have a typical view only, so they are derated by 10%. The
# lanes have views of their own at each corner and keep the 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Test control
# =============================================================================

# The implementation flow sets flow_test_free, so that scan_en is buffered
# and scan paths get hold repair. Each sign-off mode holds both pins.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
  # scan_en is 0 in func, where the scan paths are idle, and 1 in shift
  set_case_analysis $sdc_test [get_ports scan_en]
  # test_mode selects the reset bypass and is 1 only in shift
  set_case_analysis $sdc_test [get_ports test_mode]
} elseif {$sdc_mode eq "func"} {
  # Both pins are static in func, and scan_in reaches only the scan inputs
  # that scan_en deselects, so the flow times their setup in shift only
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
  set bypass_ends [lsearch -all -inline -not -glob \
    [lmap pin [all_registers -data_pins] {get_full_name $pin}] u_reset_sync.*]
  # With test_mode free, rst_n also passes the synchronizer bypass to the
  # registers of the port and logic resets, a path that exists in shift
  # alone. Only its path into the synchronizer keeps the bound set below.
  set_false_path -setup -from [get_ports rst_n] -to [get_pins $bypass_ends]
}

# =============================================================================
# Ports
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Test ports, and the streams in shift, give 60% of the period to the tester
set test_budget [expr {round(0.6 * $sdc_period)}]

if {$sdc_mode eq "func"} {
  set binner_budget  425
  set blender_budget 375
} else {
  set binner_budget  $test_budget
  set blender_budget $test_budget
}

# Binner stream, west edge
set binner_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max $binner_budget $binner_inputs
set_input_delay  {*}$outside -min 0              $binner_inputs
set_output_delay {*}$outside -max $binner_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0              [get_ports s_axis_tready]

# Blender stream, east edge
set blender_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $blender_budget $blender_outputs
set_output_delay {*}$outside -min 0               $blender_outputs
set_input_delay  {*}$outside -max $blender_budget [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0               [get_ports m_axis_tready]

# Clock, reset and test, south edge. In func, rst_n is asynchronous and
# has only the bound set below; in shift the tester drives it like any input.
set test_inputs [get_ports {scan_en test_mode}]
if {$sdc_mode ne "func"} {
  set test_inputs [get_ports {rst_n scan_en test_mode}]
}
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
# In func the scan ports carry no function: they get 5% of the period
# outside (the specification's budget allows 0 to 60%), so that neither a
# chain's first flip-flop nor its last, however late its clock, sets a
# limit there. A budget of exactly 0 failed sign-off's port budget check,
# which counts from the mean clock arrival. Shift times them with the
# tester's 60%.
set scan_budget $test_budget
if {$sdc_mode eq "func"} {
  set scan_budget [expr {round(0.05 * $sdc_period)}]
}
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set scan_out_budget $scan_budget
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# =============================================================================
# Reset
# =============================================================================

if {$sdc_mode eq "func"} {
  # rst_n may change at any time and enters the two-flop synchronizer. Its
  # wire to the first stage is bounded to one period, so that the
  # synchronizer sees every edge within a cycle.
  set_max_delay $sdc_period -ignore_clock_latency -from [get_ports rst_n]
  # An asynchronous input has no hold check
  set_false_path -hold -from [get_ports rst_n]
}
