# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock insertion and skew of a level at one corner
# -----------------------------------------------------------------------------

set db_file  $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set out_file $::env(CLOCK_OUT)

set lane_module vr_lane

proc fail {message} {
  puts stderr "clock_report.tcl: $message"
  exit 2
}

# Rising-edge arrival, midway between early and late, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "INF" || $late eq "-INF"} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

# =============================================================================
# Inputs
# =============================================================================

set lane_report ""
if {[info exists ::env(CLOCK_LANE_REPORT)]} {
  set lane_report $::env(CLOCK_LANE_REPORT)
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}

foreach required [concat $db_file $::env(CLOCK_SDC) $::env(CLOCK_LIBS) $lane_report $spef] {
  if {![file readable $required]} {
    fail "$required is missing"
  }
}

suppress_message STA 1212
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $db_file
source $::env(SET_RC)

# The tree runs on M5, as in the clock tree stage
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set design [$block getName]

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [file normalize $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# =============================================================================
# Sinks
# =============================================================================

# Clock gates pass the clock on and are no sinks. Macro and lane clock pins
# are listed apart from the top's own registers.
set registers {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock] && ![string match ICG* [$master getName]]} {
    dict set registers [get_full_name $pin] $pin
  }
}

set macros {}
set lanes  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $lane_module} {
      dict set lanes [get_full_name $pin] $pin
    } else {
      dict set macros [get_full_name $pin] $pin
    }
  }
}
if {![dict size $registers]} {
  fail "$design has no register clock pins"
}

# =============================================================================
# Clock root
# =============================================================================

# The tree's first cell is measured from, so that the SDC's driving cell on
# clk, which a lane does not see inside the top, drops out of the insertion.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$design has no clk port net"
}
set root ""
set direct 0
foreach pin [get_pins -of_objects [get_nets [[$port getNet] getName]]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set name [get_full_name $pin]
  if {[dict exists $registers $name] || [dict exists $macros $name] || [dict exists $lanes $name]} {
    incr direct
    continue
  }
  set time [arrival $pin]
  if {$root eq "" || $time < $root} {
    set root $time
  }
}
if {$direct || $root eq ""} {
  fail "$design has no clock tree: $direct sinks hang on the clk port net"
}

# =============================================================================
# Insertion and skew
# =============================================================================

set times [lmap pin [dict values $registers] {expr {[arrival $pin] - $root}}]
set low  [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set out [open $out_file w]
puts $out "design $design"
puts $out "corner $corner"
puts $out "database [file normalize $db_file]"
puts $out "parasitics $parasitics"
puts $out [format "registers %d %.1f %.1f %.1f %.1f %.1f" \
             [llength $times] $root $low $high $mean [expr {$high - $low}]]

# =============================================================================
# Macros and lanes
# =============================================================================

# Offsets are against the mean arrival at the top's own registers
set top_mean [expr {$root + $mean}]
dict for {name pin} $macros {
  set time [arrival $pin]
  puts $out [format "macro %s %.1f %.1f" $name $time [expr {$time - $top_mean}]]
}

if {[dict size $lanes]} {
  if {$lane_report eq ""} {
    fail "$design holds lanes, and no lane report is given"
  }
  set lane_lines [split [exec cat $lane_report] \n]
  if {[lindex $lane_lines 0] ne "Clock tree of $lane_module, clock clk, mode func"} {
    fail "$lane_report is no clock report of $lane_module"
  }
  set lane_insertion ""
  foreach line $lane_lines {
    if {[regexp "^$corner\\s+\\d+\\s+\[-\\d.\]+\\s+\[-\\d.\]+\\s+\[-\\d.\]+\\s+(\[-\\d.\]+)\\s" $line -> found]} {
      set lane_insertion $found
    }
  }
  if {$lane_insertion eq ""} {
    fail "$lane_report has no $corner row"
  }
  dict for {name pin} $lanes {
    set time [arrival $pin]
    set effective [expr {$time + $lane_insertion}]
    puts $out [format "lane %s %.1f %.1f %.1f %.1f" \
                 $name $time $lane_insertion $effective [expr {$effective - $top_mean}]]
  }
}
close $out
puts "clock_report.tcl: $design $corner written to $out_file"
