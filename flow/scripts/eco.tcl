# -----------------------------------------------------------------------------
# eco.tcl
# Clock balance and repair on the extracted routed database, and a new
# detailed route
# -----------------------------------------------------------------------------

# The global router detours some nets after repair has judged them on their
# estimates: on the top, scan and broadcast nets over the slew limit and
# clock branches that arrive later than the tree planned. This stage
# extracts the routed database as sign-off does, and on those parasitics
# (the first four steps only with ECO_CLOCK = 1)
#   - hangs each clock gate whose registers arrive late on an earlier
#     branch of the tree,
#   - puts clock buffers ahead of each lane whose registers arrive early,
#   - grows the clock buffers of leaf nets whose pins' slew is over the
#     limit,
#   - removes hold buffers that a late clock gate called for and that now
#     cost setup without serving hold,
#   - repairs slew, capacitance, setup and hold,
# and in every case splits the clock leaf nets whose registers lie far
# apart and see a slew over the limit,
# then legalizes the new and resized cells, routes every net again on its
# guides and extracts once more to report the result.

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/eco

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/route/$design.odb
source $::env(SET_RC)
set_wire_rc -clock -layer M5

set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE)

set clock_layers $::env(ROUTING_LAYERS)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $clock_layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
namespace eval eco {}

# =============================================================================
# Extraction
# =============================================================================

# As in the lane's views: the technology LEF gives the cuts no resistance,
# so they get the kit's via resistances first, and the parasitics reach the
# timer through a SPEF file. Every corner reads the same file.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc eco::extract {tag} {
  global out_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/$tag.spef
  read_spef $out_dir/$tag.spef
}

proc eco::report {title} {
  puts "$title:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts "pins over the slew limit: $slew, over the capacitance limit: $cap"
}

eco::extract routed
eco::report "Routed, before repair"

# =============================================================================
# Snapshot
# =============================================================================

# Each instance's master and place, and each signal net's pins, so that the
# nets that the repair touched can be found afterwards
proc eco::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set inst_state {}
foreach inst [$block getInsts] {
  dict set inst_state [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set net_state [$net getName] [eco::net_pins $net]
}

# The clock steps below (ECO_CLOCK = 1) move clock pins and grow clock
# buffers, and the nets that they touch must be routed again. In a trial on
# run top-route-2 the detailed router routed those clock nets on the
# incremental global route's guides with long detours (a grown leaf buffer
# 267 ps at FF, a clock pin slew of 315 ps), and the routed result was far
# worse than the repair's estimate, so the level leaves them off.
if {$::env(ECO_CLOCK)} {
# The clock gate and lane steps, shared with the global route stage
source [file join [file dirname [info script]] clock_balance.tcl]
interp alias {} eco::pin {} cb::pin
interp alias {} eco::driver {} cb::driver

# =============================================================================
# Clock pin slew
# =============================================================================

# Leaf nets that the global router detoured, or whose registers legalization
# spread, give clock pins slews over the limit. Their buffers grow a size.
set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slew_limit $::env(ECO_CLOCK_SLEW)
set grown 0
for {set pass 0} {$pass < 2} {incr pass} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set driver [eco::driver $net]
      if {$driver ne ""} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $ladder] - 1} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
    incr grown
  }
}
puts "eco.tcl: $grown clock buffers grown for clock pin slew over $slew_limit ps at SS"
eco::report "After the clock changes"

# =============================================================================
# Hold buffers that cost setup
# =============================================================================

# The hold buffers that the flow put in while a clock gate's registers
# arrived late stay in the netlist once the gate has moved. Buffers on
# paths that miss setup, whose removal leaves the hold slack through them
# above the margin at the fast corner, go, the worst setup first.
set removed 0
set candidates {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set y [eco::pin [$inst findITerm Y]]
  set slack [get_property $y slack_max]
  if {$slack < 0} {
    lappend candidates [list $slack [$inst getName]]
  }
}
foreach candidate [lsort -real -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set y [eco::pin [$inst findITerm Y]]
  set a [eco::pin [$inst findITerm A]]
  if {[get_property $y slack_max] >= 0} {
    continue
  }
  # The buffer's delay at the fast corner, where hold binds
  set delay [expr {max([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise],
                       [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall])}]
  set hold [get_property $y slack_min]
  if {$hold - $delay < $::env(HOLD_MARGIN)} {
    continue
  }
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "eco.tcl: hold buffer $name not found by the timer"
  }
  remove_buffers $cells
  incr removed
}
puts "eco.tcl: $removed hold buffers removed"
eco::report "After the clock gates and hold buffers"
}

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental

# =============================================================================
# Wide clock leaf nets
# =============================================================================

# The tree builder put registers up to 156 um apart on one leaf net
# (top-route-6: clknet_leaf_251_clk_regs from x = 328 to 484 um, 16
# registers of u_output_buffer and u_output_stage; clknet_leaf_259_clk_regs
# over 127 um). The leaf wire's resistance, not its buffer, set their clock
# pins' slew: 61.2 ps at TT on sign-off's parasitics against the limit of
# 60, 68.3 ps at SS. An SLVT buffer of the same size gave 59.6 ps at TT and
# a BUFx24 58.3 ps, in a trial on that database: not enough margin. Such a
# net is split at the widest gap between its registers, along its longer
# side, and the group farther from the buffer gets a buffer of the same
# type at its centre, fed from the leaf buffer's input net, so that both
# stay at the same depth of the tree. A net is split while a register clock
# pin on it is over ECO_CLOCK_SLEW at SS and its widest gap is over
# eco::split_gap. The nets are made once the incremental global route has
# started: made before it, they got no guides, and the detailed router left
# them unrouted (a trial on run top-route-6).
namespace eval eco {
  variable split_gap 20.0
}
proc eco::sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc eco::split_leaf {net index} {
  global block
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [list $iterm {*}[eco::sink_centre $iterm]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    return 0
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input [$buffer findITerm A]
  if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set d [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
    if {$d > $gap} {
      set gap $d
      set cut $i
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$gap < $eco::split_gap * $dbu} {
    return 0
  }
  set groups [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
  set centres {}
  foreach group $groups {
    set sx 0
    set sy 0
    foreach s $group {
      incr sx [lindex $s 1]
      incr sy [lindex $s 2]
    }
    lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  lassign [$buffer getLocation] bx by
  set far 0
  set best -1
  foreach centre $centres i {0 1} {
    set d [expr {abs([lindex $centre 0] - $bx) + abs([lindex $centre 1] - $by)}]
    if {$d > $best} {
      set best $d
      set far $i
    }
  }
  set name clkbuf_split_$index
  set new [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block clknet_split_$index]
  $new_net setSigType CLOCK
  [$new findITerm A] connect [$input getNet]
  [$new findITerm Y] connect $new_net
  foreach s [lindex $groups $far] {
    set iterm [lindex $s 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [lindex $centres $far] cx cy
  $new setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $new setPlacementStatus PLACED
  puts [format "eco.tcl: %s split at a gap of %.1f um: %d registers on %s at (%.1f, %.1f) um" \
    [$net getName] [expr {double($gap) / $dbu}] [llength [lindex $groups $far]] $name \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  return 1
}
set wide {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    dict set wide [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split 0
foreach name [dict keys $wide] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [eco::split_leaf $net $split]} {
    incr split
  }
}
puts "eco.tcl: $split clock leaf nets split for clock pin slew over $::env(ECO_CLOCK_SLEW) ps at SS"

# The detailed route lengthens some nets beyond the estimates that repair
# judged new nets by: on run top-route-6, 3 pins were over the slew limit
# after the route, against none after repair. Slew and capacitance are
# repaired with a margin of 10% of the limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
  -max_buffer_percent 10
eco::report "After repair, on the routed parasitics and estimates for new nets"
# Only new and resized cells move: every other cell is locked while they
# are legalized. Left free, legalization moved 5,167 cells by up to 81 um
# in a trial on run top-route-1. Where the new cells find no room that way
# (DPL-0036 on run top-route-2), only the clock tree's cells stay locked,
# registers and macros included, so that their clock nets stay untouched.
proc eco::legalize {locked {reach {}}} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  if {$reach eq ""} {
    set failed [catch {detailed_placement} message]
  } else {
    set failed [catch {detailed_placement -max_displacement $reach} message]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco.tcl: legalization failed: $message"
  }
  return [expr {!$failed}]
}
set unchanged {}
set clocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $inst_state $name]
      && [lindex [dict get $inst_state $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clocked $inst
      break
    }
  }
}
# Without the clock steps, hold repair put 2,746 buffers in, most of them
# at the scan inputs of u_active_edges, and 64 found no room within the
# placer's default reach (run top-route-2); they may go up to 100 um.
if {![eco::legalize $unchanged]} {
  puts "eco.tcl: legalizing again with a reach of 100 um"
  if {![eco::legalize $unchanged {100 100}]} {
    puts "eco.tcl: legalizing again with only the [llength $clocked] clock tree cells locked"
    if {![eco::legalize $clocked {100 100}]} {
      error "eco.tcl: legalization failed"
    }
  }
}
check_placement -verbose

# =============================================================================
# Touched nets
# =============================================================================

# A net is touched when its pins differ, or when a cell on it was added,
# resized, moved or turned. Its wires go, and the incremental global route
# and the detailed router connect it again.
# A change of Vt alone keeps the cell's layout, pins included, so it moves
# no wire.
proc eco::footprint {state} {
  lassign $state master location orient
  regsub {_ASAP7_75t_\w+$} $master "" base
  list $base $location $orient
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $inst_state $name]
      || [eco::footprint [dict get $inst_state $name]] ne [eco::footprint $now]} {
    dict set moved $name 1
  }
}
set touched 0
set dirty_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [eco::net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend dirty_nets $net
    incr touched
  }
}
# The incremental global route takes a net as changed only when a pin joins
# or leaves it: a resized cell keeps its net's old guides, which miss the
# new pin shapes, and the detailed router then broke such nets (a trial on
# run top-route-1). One pin of every touched net leaves it and joins again.
foreach net $dirty_nets {
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}
puts [format "eco.tcl: %d instances added, changed or moved, %d nets touched" \
  [dict size $moved] $touched]

# Kept wires break: with only the touched nets' wires removed, the detailed
# router broke thousands of untouched nets in a trial on run top-route-1
# ("pin not visited", then a crash), and with every signal wire removed but
# the clock nets' kept, it broke 77 kept clock nets the same way
# (DRT-0206, on run top-route-2). Every wire goes, and the router routes the
# block again on its guides: new ones for the touched nets, the global
# route's for the rest. Legalization moved no unchanged cell, so every
# untouched clock net keeps the guides it was first routed on.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco.tcl: wires of $cleared more nets removed"

# The spine's global route is full, and the incremental route of the
# touched nets ran over an hour of overflow iterations in a trial: it gets
# a few, and the detailed router settles what is left.
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $out_dir/congestion.rpt
global_connect

# Every net of two pins or more needs guides, or the detailed router leaves
# it open and the stage fails only after the route
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco.tcl: [llength $unguided] nets have no global route guides: [lrange $unguided 0 9]"
}

detailed_route \
  -output_drc $out_dir/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

if {![design_is_routed]} {
  error "eco.tcl: $design has unrouted nets"
}

# The database is written before extraction: extract_parasitics rewrites
# the wires of every net in the session's database, and the database
# written after it on run top-route-6 failed sign-off's routing check with
# 29,890 minimum-area and 3,990 corner-spacing markers on M2 and M3 alone,
# where the detailed router had just ended with none.
write_db $out_dir/$design.odb

eco::extract repaired
eco::report "Routed, after repair"

foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $out_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
