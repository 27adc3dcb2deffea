# -----------------------------------------------------------------------------
# clock_table.tcl
# Clock report table of a level from its corners
# -----------------------------------------------------------------------------

# Usage: tclsh clock_table.tcl REPORT CORNER_FILE...

proc fail {message} {
  puts stderr "clock_table.tcl: $message"
  exit 2
}

set corner_files [lassign $argv report_file]
if {![llength $corner_files]} {
  fail "no corner files given"
}

# =============================================================================
# Corner files
# =============================================================================

set design ""
set registers {}
set macros    {}
set lanes     {}
foreach file $corner_files {
  if {![file readable $file]} {
    fail "$file is missing"
  }
  set corner ""
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set rest [string trim [string range $line [string length [lindex $words 0]] end]]
    switch -- [lindex $words 0] {
      design {
        if {$design ne "" && $design ne $rest} {
          fail "$file is of $rest, not $design"
        }
        set design $rest
      }
      corner     { set corner $rest }
      database   { set database $rest }
      parasitics { set parasitics $rest }
      registers  { dict set registers $corner [lrange $words 1 end] }
      macro      { lappend macros [concat $corner [lrange $words 1 end]] }
      lane       { lappend lanes [concat $corner [lrange $words 1 end]] }
      default    { fail "$file: unknown line '$line'" }
    }
  }
  if {$corner eq "" || ![dict exists $registers $corner] || [llength [dict get $registers $corner]] != 6} {
    fail "$file has no register line"
  }
}

# =============================================================================
# Report
# =============================================================================

set out [open $report_file w]
puts $out "Clock tree of $design, clock clk, mode func"
puts $out ""
puts $out "Database    $database"
puts $out "Parasitics  $parasitics"
puts $out ""
puts $out "Arrival of the rising edge at the register clock pins in ps, midway between"
puts $out "early and late. Root is the arrival at the first cell of the tree, and the"
puts $out "insertion delays (Min, Max, Mean) count from there."
puts $out ""
puts $out [format "%-7s %9s %8s %8s %8s %8s %8s" Corner Registers Root Min Max Mean Skew]
dict for {corner values} $registers {
  puts $out [format "%-7s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner {*}$values]
}

if {[llength $macros]} {
  puts $out ""
  puts $out "Arrival at the macro clock pins in ps, and its offset from the mean arrival"
  puts $out "at the top's own registers (Root plus Mean)."
  puts $out ""
  puts $out [format "%-7s %-44s %8s %8s" Corner Pin Arrival Offset]
  foreach row $macros {
    puts $out [format "%-7s %-44s %8.1f %+8.1f" {*}$row]
  }
}

if {[llength $lanes]} {
  puts $out ""
  puts $out "Effective arrival at the lane registers in ps: the arrival at the lane's clk"
  puts $out "pin plus the lane's own mean insertion at the same corner, and its offset"
  puts $out "from the mean arrival at the top's own registers."
  puts $out ""
  puts $out [format "%-7s %-14s %8s %10s %10s %8s" Corner Pin Arrival Insertion Effective Offset]
  foreach row $lanes {
    puts $out [format "%-7s %-14s %8.1f %10.1f %10.1f %+8.1f" {*}$row]
  }
}
close $out
puts "clock_table.tcl: $report_file"
