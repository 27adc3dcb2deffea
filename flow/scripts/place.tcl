# -----------------------------------------------------------------------------
# place.tcl
# Electrical repair, legalization and placed timing
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/place

source [file join [file dirname [info script]] libraries.tcl]
read_db $out_dir/${design}_global.odb
source $::env(SET_RC)

set ::SIGNOFF_MODE   $::env(FLOW_MODE)
set ::flow_test_free 1
read_sdc $::env(SDC_FILE)

set_dont_use $::env(DONT_USE)
set_dont_use $::env(SLVT_CELLS)

# =============================================================================
# Scan chains
# =============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# =============================================================================
# Repair
# =============================================================================

# One tie cell for each load, placed beside it
set tie_low  [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
set tie_high [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout [get_lib_pins */$tie_low]
repair_tie_fanout [get_lib_pins */$tie_high]

estimate_parasitics -placement
repair_design
global_connect

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

# =============================================================================
# Reports
# =============================================================================

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# Taken before the power analysis, after which OpenSTA can crash on a path
set worst       [lindex [find_timing_paths -path_delay max] 0]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end   [get_full_name [get_property $worst endpoint]]
set wns         [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns         [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set block [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells  0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}

# SI pins stay on one tie net until the chains are stitched, so they are
# left out of the count of slew violations.
set report [open $out_dir/electrical.rpt]
set slew_violations 0
foreach line [split [read $report] "\n"] {
  if {[string match *VIOLATED* $line] && ![string match */SI* $line]} {
    incr slew_violations
  }
}
close $report

# Static drop on VDD, fed over the M5 pins. Tie outputs never switch, but
# OpenSTA gives them the default activity unless told otherwise.
set_power_activity -input -activity 0.1
set ties [get_cells -filter "ref_name =~ TIE*" *]
if {[llength $ties]} {
  set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0
}
utl::redirectStringBegin
analyze_power_grid -net VDD -source_type FULL
set drop_log [utl::redirectStringEnd]
puts -nonewline $drop_log
if {![regexp {Worstcase IR drop: *(\S+)} $drop_log -> worst_drop] ||
    ![regexp {Average IR drop *: *(\S+)} $drop_log -> average_drop]} {
  error "place.tcl: no IR drop in the report of analyze_power_grid"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $out_dir/summary.txt w]
puts $summary [format "Mode            %s with scan_en free, SS, ideal clock" $::SIGNOFF_MODE]
puts $summary [format "WNS             %.1f ps" $wns]
puts $summary [format "TNS             %.1f ps" $tns]
puts $summary [format "Worst start     %s" $worst_start]
puts $summary [format "Worst end       %s" $worst_end]
puts $summary [format "Violations      %d slew, capacitance or fanout (SI pins excluded)" $slew_violations]
puts $summary [format "Static drop     %.2f mV worst, %.2f mV average on VDD (estimate, 10%% input activity)" \
  [expr {1000 * $worst_drop}] [expr {1000 * $average_drop}]]
puts $summary [format "Utilization     %.1f%% (%.0f of %.0f um2, taps included)" [expr {100.0 * $area / $core_area}] $area $core_area]
puts $summary [format "Cells           %d (without taps)" $cells]
dict for {vt count} $counts {
  puts $summary [format "%-15s %d (%.1f%%)" "${vt}VT cells" $count [expr {100.0 * $count / $cells}]]
}
close $summary
