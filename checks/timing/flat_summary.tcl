# -----------------------------------------------------------------------------
# flat_summary.tcl
# Summary table and verdict of the flat timing runs
# -----------------------------------------------------------------------------

# Usage: tclsh flat_summary.tcl SUMMARY RESULT...

proc fail {message} {
  puts stderr "flat_summary.tcl: $message"
  puts stderr "FLAT TIMING ERROR"
  exit 2
}

set result_files [lassign $argv summary_file]
if {![llength $result_files]} {
  fail "no result files given"
}

# Label, key and format of each row
set rows {
  {"Setup slack, between pins"     setup_worst_ps                %.1f}
  {"Setup slack, top to lane"       setup_into_lane_worst_ps      %.1f}
  {"Setup slack, lane to top"       setup_out_of_lane_worst_ps    %.1f}
  {"Setup violations, between pins" setup_violating              %d}
  {"Setup violations, top to lane"  setup_into_lane_violating     %d}
  {"Setup violations, lane to top"  setup_out_of_lane_violating   %d}
  {"Hold slack, between pins"      hold_worst_ps                 %.1f}
  {"Hold slack, top to lane"        hold_into_lane_worst_ps       %.1f}
  {"Hold slack, lane to top"        hold_out_of_lane_worst_ps     %.1f}
  {"Hold violations, between pins" hold_violating                %d}
  {"Hold violations, top to lane"   hold_into_lane_violating      %d}
  {"Hold violations, lane to top"   hold_out_of_lane_violating    %d}
  {"Endpoints, top to lane"         setup_into_lane_endpoints     %d}
  {"Endpoints, lane to top"         setup_out_of_lane_endpoints   %d}
  {"Setup slack, any path"          setup_any_worst_ps            %.1f}
  {"Setup violations, any path"     setup_any_violating           %d}
  {"Hold slack, any path"           hold_any_worst_ps             %.1f}
  {"Hold violations, any path"      hold_any_violating            %d}
  {"Lane drivers, no parasitics"    lane_unannotated              %d}
  {"Run time, s"                    seconds                       %.0f}
}

# =============================================================================
# Results
# =============================================================================

set sessions {}
foreach file $result_files {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set values {}
  set paths {}
  set worst {}
  foreach line [split [string trimright [read $channel]] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "path"} {
      if {[llength $words] != 6 || ![string is double -strict [lindex $words 3]]} {
        fail "$file: unreadable line '$line'"
      }
      lappend paths [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "worst"} {
      if {[llength $words] != 5 || ![string is double -strict [lindex $words 2]]} {
        fail "$file: unreadable line '$line'"
      }
      lappend worst [lrange $words 1 end]
    } elseif {[llength $words] == 2} {
      dict set values {*}$words
    } else {
      fail "$file: unreadable line '$line'"
    }
  }
  close $channel

  foreach key {corner mode top_dir lane_dir estimated} {
    if {![dict exists $values $key]} {
      fail "$file has no $key"
    }
  }
  foreach row $rows {
    set key [lindex $row 1]
    if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
      fail "$file has no number for $key"
    }
  }
  dict set values paths $paths
  dict set values worst $worst
  lappend sessions $values
}

# =============================================================================
# Verdict
# =============================================================================

set misses {}
foreach session $sessions {
  set name "[dict get $session mode] [dict get $session corner]"
  foreach {key label} {setup_worst_ps "setup slack" hold_worst_ps "hold slack"} {
    if {[dict get $session $key] < 0} {
      lappend misses "$name $label [format %.1f [dict get $session $key]] ps"
    }
  }
  if {[dict get $session lane_unannotated] > 0} {
    lappend misses "$name [dict get $session lane_unannotated] lane drivers without parasitics"
  }
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]

# =============================================================================
# Summary
# =============================================================================

set first [lindex $sessions 0]
set out [open $summary_file w]
puts $out "Flat timing of itapua_vr with its vr_lane instances"
puts $out ""
puts $out "Top     [dict get $first top_dir]"
puts $out "Lane    [dict get $first lane_dir]"
if {[dict get $first estimated]} {
  puts $out "Parasitics estimated from placement, not extracted, so every figure is an estimate."
}
puts $out ""
puts $out "Slack in ps. Crossing paths run through a lane input (top to lane) or a lane output (lane to top)."
puts $out "Paths between pins (registers, SRAMs) are judged. Paths from or to the top's ports (any path) are reported,"
puts $out "not judged: their budgets refer to the register nearest the mean clock arrival, which in the flat"
puts $out "netlist is chosen among the lanes' registers too; sign-off judges them on the top."
puts $out ""

set header [format "%-32s" ""]
foreach session $sessions {
  append header [format "%12s" "[dict get $session mode] [dict get $session corner]"]
}
puts $out $header
foreach row $rows {
  lassign $row label key format
  set line [format "%-32s" $label]
  foreach session $sessions {
    append line [format "%12s" [format $format [dict get $session $key]]]
  }
  puts $out $line
}

set corner_times {}
foreach session $sessions {
  dict update corner_times [dict get $session corner] seconds {
    set seconds [expr {[info exists seconds] ? $seconds + [dict get $session seconds] : [dict get $session seconds]}]
  }
}
puts $out ""
puts $out "Run time per corner: [join [lmap {corner seconds} $corner_times {format "%s %.0f s" $corner $seconds}] {, }]"

puts $out ""
puts $out "Five worst crossing paths of each run:"
foreach session $sessions {
  puts $out ""
  puts $out "[dict get $session mode] [dict get $session corner]"
  foreach path [dict get $session paths] {
    lassign $path check crossing slack start end
    puts $out [format "  %-5s %8.1f  %s -> %s" $check $slack $start $end]
  }
}

puts $out ""
puts $out "Five worst paths of each run, crossing or not:"
foreach session $sessions {
  puts $out ""
  puts $out "[dict get $session mode] [dict get $session corner]"
  foreach path [dict get $session worst] {
    lassign $path check slack start end
    puts $out [format "  %-5s %8.1f  %s -> %s" $check $slack $start $end]
  }
}

puts $out ""
foreach miss $misses {
  puts $out "Miss: $miss"
}
puts $out "FLAT TIMING $verdict"
close $out

puts [exec cat $summary_file]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
