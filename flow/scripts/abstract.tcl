# -----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract and timing model of a placed block
# -----------------------------------------------------------------------------

set block_name $::env(ABSTRACT_BLOCK)
set corner     $::env(ABSTRACT_CORNER)
set out_dir    $::env(ABSTRACT_DIR)

# One corner a session, since with several loaded every view gets the slow
# corner's clock to output
suppress_message STA 1212
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}

read_db $::env(ABSTRACT_DB)
source $::env(SET_RC)

set block [ord::get_db_block]

# A routed block is extracted. A block with its clock tree is timed with a
# propagated clock, so that the clock pin's arcs carry the insertion delay
# (min and max clock tree path) that the top's tree builder taps earlier.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}

# =============================================================================
# Constraints
# =============================================================================

# The block's SDC is read without set_driving_cell, because the model would
# otherwise count the driver of the clock port into every arc. The top times
# its own drivers into the model's pin capacitances.
set sdc_file [open $::env(ABSTRACT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file

set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text "" model_text]
if {$drivers == 0} {
  puts "abstract.tcl: $::env(ABSTRACT_SDC) sets no driving cell"
}

set model_sdc $out_dir/${block_name}_$corner.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $model_text
close $sdc_file

# Sign-off's func constraints, with the test pins freed and the reset's hold
# check kept. The model then carries every setup and hold arc that sign-off
# checks in func or shift: scan_in, scan_en and test_mode lose their case
# analysis, and rst_n, asynchronous in func, keeps the hold arc that shift
# checks. The flow's own exceptions are not read, since a false path leaves
# its arc out of the model.
set ::SIGNOFF_MODE     func
set ::flow_test_free   0
set ::clock_tree_built $tree_built
read_sdc $model_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -hold -from [get_ports rst_n]

if {[llength [get_ports -quiet clk]] != 1 || [llength [all_clocks]] != 1} {
  error "abstract.tcl: $block_name needs exactly one clock on port clk"
}

# =============================================================================
# Timing model
# =============================================================================

# A routed block is extracted as sign-off extracts it: the technology LEF
# gives the cuts no resistance, so they get the kit's via resistances (the
# platform's RC script, in ohms) first. extract_parasitics does not annotate
# the timer, so the parasitics pass through a SPEF file: without that, the
# routed lane's views were timed without wires (WNS +104 ps at SS against
# sign-off's +22 ps, and 181 ps of clock tree path against about 260).
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
if {$routed} {
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $out_dir/${block_name}_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# The source latency stays out of the model
set_clock_latency -source 0 [all_clocks]

write_timing_model \
  -library_name ${block_name}_$corner \
  -cell_name    $block_name \
  $out_dir/${block_name}_$corner.lib

puts [format "%s %s: WNS %.1f ps, %d ports" $block_name $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength [get_ports *]]]

# =============================================================================
# Abstract
# =============================================================================

# The block routes on every layer up to its top one, which a placed database
# does not show yet, so each of those layers is blocked over the whole
# outline before the abstract is written.
if {[info exists ::env(ABSTRACT_LEF)] && !$routed} {
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer_name $::env(ABSTRACT_LAYERS) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "abstract.tcl: no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
