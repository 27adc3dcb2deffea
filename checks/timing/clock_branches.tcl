# -----------------------------------------------------------------------------
# clock_branches.tcl
# Diagnostic: clock arrival of each clock gate's registers and of each lane
# against the top's ungated registers, and the worst clock pin slews
# -----------------------------------------------------------------------------

# Sourced in an OpenROAD session of the top with a propagated clock and
# parasitics at hand (estimated, global route or extracted); LANE_INSERTION
# and LANE_INSERTION_FF give the lane's own insertion delay at SS and FF.
# `cbr::report TAG` prints one line a clock gate and a lane, each with its
# registers' mean arrival minus the ungated registers' mean at SS and FF.
# It is a diagnostic, not a check: it judges nothing.

namespace eval cbr {}
proc cbr::pin {iterm} { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc cbr::sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[cbr::sinks $out] }
    } else { lappend found $iterm }
  }
  return $found
}
proc cbr::mean {v} { expr {[tcl::mathop::+ 0.0 {*}$v] / max(1,[llength $v])} }
proc cbr::report {tag} {
  set block [ord::get_db_block]
  set gated {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      foreach it [cbr::sinks [[$inst findITerm GCLK] getNet]] { dict set gated [cbr::pin $it] 1 }
    }
  }
  set ls {}; set es {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $gated $pin]} {
      lappend ls [get_property $pin arrival_max_rise]; lappend es [get_property $pin arrival_min_rise]
    }
  }
  set ml [cbr::mean $ls]; set me [cbr::mean $es]
  puts [format "CLOCK %s ungated %d regs mean %.1f SS %.1f FF, min/max SS %.1f/%.1f" $tag [llength $ls] $ml $me [tcl::mathfunc::min {*}$ls] [tcl::mathfunc::max {*}$ls]]
  foreach g $gates {
    set s [cbr::sinks [[$g findITerm GCLK] getNet]]
    if {[llength $s]==0} continue
    set l [lmap x $s {get_property [cbr::pin $x] arrival_max_rise}]
    set e [lmap x $s {get_property [cbr::pin $x] arrival_min_rise}]
    set clk [$g findITerm CLK]
    puts [format "CLOCK %s gate %s on %s: %d regs %+.1f SS %+.1f FF (spread SS %.1f) CLK at %.1f SS slew %.1f" $tag [$g getName] [[$clk getNet] getName] [llength $s] \
      [expr {[cbr::mean $l]-$ml}] [expr {[cbr::mean $e]-$me}] [expr {[tcl::mathfunc::max {*}$l]-[tcl::mathfunc::min {*}$l]}] \
      [get_property [cbr::pin $clk] arrival_max_rise] [get_property [cbr::pin $clk] slew_max]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vr_lane" *] -filter "name == clk"] {
    puts [format "CLOCK %s lane %s %+.1f SS %+.1f FF" $tag [get_full_name $pin] \
      [expr {[get_property $pin arrival_max_rise]+$::env(LANE_INSERTION)-$ml}] \
      [expr {[get_property $pin arrival_min_rise]+$::env(LANE_INSERTION_FF)-$me}]]
  }
  # worst clock pin slews
  set sl {}
  foreach pin [all_registers -clock_pins] { lappend sl [list [get_property $pin slew_max] [get_full_name $pin]] }
  set sl [lsort -real -decreasing -index 0 $sl]
  set n60 0; set n100 0
  foreach x $sl { if {[lindex $x 0] > 60} {incr n60}; if {[lindex $x 0] > 100} {incr n100} }
  puts [format "CLOCK %s clock pin slew max %.1f, >60: %d, >100: %d" $tag [lindex $sl 0 0] $n60 $n100]
  foreach x [lrange $sl 0 4] { puts "CLOCK $tag   slew $x" }
}
