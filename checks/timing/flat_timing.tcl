# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat top and lane timing at one corner and mode
# -----------------------------------------------------------------------------

set started [clock milliseconds]

set top_dir  $::env(FLAT_TOP_DIR)
set lane_dir $::env(FLAT_LANE_DIR)
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out_dir  $::env(FLAT_OUT_DIR)

set lane_module vr_lane
set lane_count  8

proc fail {message} {
  puts stderr "flat_timing.tcl: $message"
  exit 2
}

proc progress {step} {
  puts [format "flat_timing.tcl: %-24s %7.1f s" $step \
          [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# =============================================================================
# Inputs
# =============================================================================

set top_netlist  $top_dir/layout/final.v
set top_spef     $top_dir/parasitics/$corner.spef
set lane_netlist $lane_dir/layout/final.v
set lane_spef    $lane_dir/parasitics/$corner.spef

foreach required [concat $top_netlist $top_spef $lane_netlist $lane_spef \
                    $::env(FLAT_SDC) $::env(FLAT_LIBS)] {
  if {![file readable $required]} {
    fail "$required is missing"
  }
}
file mkdir $out_dir

# 1212: timing groups on output pins of the kit's combinational views.
# 1521: the clock-gate SE pins set to don't-care below.
# 1652: SPEF pins that the netlist writes as constants (tie cells). The
# annotation is judged by the unannotated-driver count instead.
suppress_msg 1212 1521 1652
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The lane's Liberty view is not read, so vr_lane links to its netlist
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes itapua_vr} message]} {
  fail "itapua_vr does not link: $message"
}

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_module" *] {get_full_name $cell}]]
if {[llength $lanes] != $lane_count} {
  fail "found [llength $lanes] instances of $lane_module ($lanes), not $lane_count"
}
foreach lane $lanes {
  if {![get_property [get_cells $lane] is_hierarchical]} {
    fail "$lane is a leaf cell, not the lane netlist"
  }
}
progress linked

# =============================================================================
# Parasitics
# =============================================================================

# read_spef names nets with the file's own divider
proc read_parasitics {file design args} {
  set header [exec head -n 20 $file]
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> found] || $found ne $design} {
    fail "$file is not the SPEF of $design"
  }
  regexp {\*DIVIDER\s+(\S)} $header -> divider
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $top_spef itapua_vr
foreach lane $lanes {
  read_parasitics $lane_spef $lane_module -path $lane
}
progress "parasitics read"

report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set annotation [exec cat $out_dir/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  fail "no driver counts in $out_dir/annotation.rpt"
}

# Unused macro outputs, the tree's dummy loads and unrouted scan inputs drive
# no net and are left out. A lane driver with a net but without parasitics
# means that the lane SPEF does not fit its netlist.
set lane_unannotated {}
foreach name [split $listed \n] {
  set name [string trim $name]
  if {[lindex [split $name /] 0] in $lanes && [[get_pins $name] net] ne "NULL"} {
    lappend lane_unannotated $name
  }
}
set unannotated_list [open $out_dir/lane_unannotated.txt w]
puts $unannotated_list [join $lane_unannotated \n]
close $unannotated_list

# =============================================================================
# Constraints
# =============================================================================

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which
# leaves every register behind it untimed in shift. Its SE pins are set to
# don't-care before the constraints, so the port reference sees them too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
progress "constraints read"

set register_clocks [all_registers -clock_pins]
set unclocked 0
foreach pin $register_clocks {
  if {[get_property $pin arrival_max_rise] eq "-INF" || [get_property $pin arrival_max_fall] eq "-INF"} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked of [llength $register_clocks] register clock pins miss a clock edge"
}
progress "clocks checked"

# =============================================================================
# Boundary pins
# =============================================================================

# Every lane port is registered on both sides, so a path through a lane input
# runs from a top register into a lane register, and one through a lane
# output the other way. clk is left out: it carries no data.
set lane_cells   [get_cells $lanes]
set lane_inputs  {}
set lane_outputs {}
foreach pin [get_pins -of_objects $lane_cells] {
  switch [get_property $pin direction] {
    input  { if {[get_name $pin] ne "clk"} { lappend lane_inputs $pin } }
    output { lappend lane_outputs $pin }
  }
}
if {![llength $lane_inputs] || ![llength $lane_outputs]} {
  fail "no lane boundary pins found"
}

# =============================================================================
# Slack
# =============================================================================

# crossing_paths PATH_ENDS: slack, startpoint and endpoint of each
proc crossing_paths {path_ends} {
  lmap path_end $path_ends {
    list [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]
  }
}

set results {}
set worst_paths {}
set worst_any {}
foreach {check side} {setup max hold min} {
  # Paths between pins are judged here. Port paths are sign-off's:
  # the SDC refers the port budgets to the register whose clock arrival is
  # nearest the mean (at_mean_arrival), and in the flat netlist that
  # register is chosen among the lanes' registers too, so the reference
  # moves from the top's registers into a lane (top-route-6: u_lane6 at
  # 497 ps at SS) and the port paths are timed against another budget than
  # the one that the top is signed off and integrated with. They are
  # reported, not judged.
  # A port is named without a hierarchy separator, a pin with one. Every
  # endpoint's worst path within 100 ps of failing is read, SRAM paths
  # included, and those from or to a port are left out.
  set judged_worst ""
  set judged_violating 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 100] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$judged_worst eq "" || $slack < $judged_worst} {
      set judged_worst $slack
    }
    if {$slack < 0} {
      incr judged_violating
    }
  }
  # With none within 100 ps, the worst register to register path stands
  # for them: every path between pins then has more than 100 ps
  if {$judged_worst eq ""} {
    set reg_paths [find_timing_paths -path_delay $side -from $register_clocks \
                     -to [all_registers -data_pins] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $reg_paths]} {
      fail "no register to register $check path"
    }
    set judged_worst [sta::time_sta_ui [[lindex $reg_paths 0] slack]]
    if {$judged_worst < 100} {
      fail "$check: a register path of [format %.1f $judged_worst] ps was missed among the paths within 100 ps"
    }
  }
  dict set results ${check}_worst_ps $judged_worst
  dict set results ${check}_violating $judged_violating
  dict set results ${check}_any_worst_ps [sta::worst_slack -$side]
  dict set results ${check}_any_violating [sta::endpoint_violation_count $side]
  progress "$check timed"

  # The five worst paths of any kind, crossing or not, so that a miss off
  # the crossing paths is named too
  foreach path [crossing_paths [find_timing_paths -path_delay $side -group_path_count 5 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]] {
    lappend worst_any [concat $check $path]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock -fields {capacitance slew} -digits 1 > $out_dir/worst_$check.rpt

  set crossing_all {}
  foreach {crossing pins} [list into_lane $lane_inputs out_of_lane $lane_outputs] {
    set paths [crossing_paths [find_timing_paths -path_delay $side -through $pins \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {![llength $paths]} {
      fail "no $check path $crossing"
    }
    set endpoints {}
    foreach path $paths {
      lassign $path slack start end
      if {![dict exists $endpoints $end] || $slack < [dict get $endpoints $end]} {
        dict set endpoints $end $slack
      }
    }
    set slacks [dict values $endpoints]
    set violating 0
    foreach slack $slacks {
      if {$slack < 0} {
        incr violating
      }
    }
    dict set results ${check}_${crossing}_worst_ps [tcl::mathfunc::min {*}$slacks]
    dict set results ${check}_${crossing}_violating $violating
    dict set results ${check}_${crossing}_endpoints [llength $slacks]
    lappend crossing_all {*}[lmap path $paths {linsert $path 1 $crossing}]
    progress "$check $crossing"
  }
  foreach path [lrange [lsort -real -index 0 $crossing_all] 0 4] {
    lappend worst_paths [concat $check $path]
  }

  report_checks -path_delay $side -through [concat $lane_inputs $lane_outputs] \
    -group_path_count 5 -endpoint_path_count 1 -format full_clock -fields {capacitance slew} -digits 1 \
    > $out_dir/crossing_$check.rpt
  progress "$check report"
}

# =============================================================================
# Result
# =============================================================================

dict set results unannotated_drivers $unannotated
dict set results partial_drivers $partial
dict set results lane_unannotated [llength $lane_unannotated]
dict set results instances [sta::network_leaf_instance_count]
dict set results register_clock_pins [llength $register_clocks]
dict set results seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set result [open $out_dir/result.txt w]
puts $result "corner $corner"
puts $result "mode $mode"
puts $result "top_dir [file normalize $top_dir]"
puts $result "lane_dir [file normalize $lane_dir]"
puts $result "estimated [expr {[file exists $top_dir/estimate.txt] || [file exists $lane_dir/estimate.txt]}]"
dict for {key value} $results {
  if {[string match *_ps $key]} {
    set value [format %.1f $value]
  }
  puts $result [format "%-28s %s" $key $value]
}
foreach path $worst_paths {
  lassign $path check slack crossing start end
  puts $result [format "path %s %s %.1f %s %s" $check $crossing $slack $start $end]
}
foreach path $worst_any {
  lassign $path check slack start end
  puts $result [format "worst %s %.1f %s %s" $check $slack $start $end]
}
close $result
puts "flat_timing.tcl: $mode $corner done in [dict get $results seconds] s"
