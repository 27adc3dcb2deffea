# -----------------------------------------------------------------------------
# hold_chains.tcl
# Report: the hold buffers of a routed top, by the path that they delay
# -----------------------------------------------------------------------------
#
# Each chain of hold buffers (cells named hold*, which the flow's hold repair
# inserts) is followed from its first buffer. The worst hold path through it
# at one corner gives its start point, its end point, its slack and the
# clock skew that the path sees (launch clock arrival minus capture clock
# arrival, as the timer reports it). Chains are classed by start and end
# (input port, register, SRAM; register data or scan input, SRAM input)
# and each buffer is counted once, with the first chain that reaches it.
# A branched chain's buffers that its worst path misses are followed as
# branches of their own.
#
# A missing input, a database without hold buffers, a chain without a
# timed path or a buffer left in no class stops the report with exit
# status 2.

set db_file  $::env(HOLD_DB)
set corner   $::env(HOLD_CORNER)
set out_file $::env(HOLD_OUT)

proc fail {message} {
  puts stderr "hold_chains.tcl: $message"
  exit 2
}

foreach required [concat $db_file $::env(HOLD_SDC) $::env(HOLD_LIBS) $::env(HOLD_SPEF)] {
  if {![file readable $required]} {
    fail "$required is missing"
  }
}

suppress_message STA 1212
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $db_file
set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set out_dir [file dirname $out_file]

# =============================================================================
# Chains
# =============================================================================

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {![dict size $buffers]} {
  fail "[$block getName] has no hold buffers"
}

# The SPEF must fit the database: every hold buffer's output is annotated
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set annotation [exec cat $out_dir/annotation.rpt]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listed partial]} {
  fail "no driver counts in $out_dir/annotation.rpt"
}
set bare 0
foreach name [split $listed \n] {
  if {[dict exists $buffers [lindex [split [string trim $name] /] 0]]} {
    incr bare
  }
}
if {$bare} {
  fail "$bare hold buffer outputs have no parasitics in $::env(HOLD_SPEF)"
}

# A chain starts at a hold buffer that no other hold buffer drives
set heads {}
dict for {name inst} $buffers {
  set head 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
      set head 0
    }
  }
  if {$head} {
    lappend heads $name
  }
}

proc instance_of {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc end_class {name} {
  set inst [instance_of $name]
  if {$inst eq ""} {
    return "output port"
  }
  if {[regexp {^u_lane[0-9]+$} $inst]} {
    return "lane input"
  }
  if {[string match *u_macro $inst]} {
    return "SRAM input"
  }
  if {[string match */SI $name]} {
    return "scan input"
  }
  return "data input"
}

# =============================================================================
# Paths
# =============================================================================

# Each chain is followed from its head. A branched chain can hold buffers
# that the head's worst path does not pass; each of those is then followed
# as a branch of its own, so that every buffer is counted once.
set rows {}
set counted {}
set branches 0
set pending $heads
while {[llength $pending]} {
 foreach head $pending {
  set ends [find_timing_paths -path_delay min -through [get_pins $head/A] -group_path_count 1]
  if {![llength $ends]} {
    fail "no timed hold path through $head"
  }
  set path_end [lindex $ends 0]
  set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
  set end_pin [lindex $names end]

  # Walk the launch clock to the clock pin whose cell launches the data
  set start [lindex $names 0]
  set start_class "input port"
  if {[instance_of $start] ne "" || $start eq "clk"} {
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      set pin  [lindex $names $i]
      set next [lindex $names [expr {$i + 1}]]
      if {[regexp {/(CLK|clk)$} $pin] && ![string match */GCLK $next]} {
        set start $next
        break
      }
    }
    set inst [instance_of $start]
    if {[regexp {^u_lane[0-9]+$} $inst]} {
      set start_class "lane output"
    } elseif {[string match *u_macro $inst]} {
      set start_class "SRAM output"
    } else {
      set start_class "register"
    }
  }

  set new 0
  foreach name $names {
    set inst [instance_of $name]
    if {[dict exists $buffers $inst] && ![dict exists $counted $inst]} {
      dict set counted $inst 1
      incr new
    }
  }
  lappend rows [list $head $start_class [end_class $end_pin] $start $end_pin $new \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end clk_skew] * 1e12}]]
 }
 set pending {}
 foreach name [lsort [dict keys $buffers]] {
   if {![dict exists $counted $name]} {
     if {[info exists last_branch] && $last_branch eq $name} {
       fail "the worst hold path through $name does not pass it"
     }
     set last_branch $name
     lappend pending $name
     incr branches
     # One at a time: its path may pass others still uncounted
     break
   }
 }
}

# =============================================================================
# Report
# =============================================================================

set out [open $out_file w]
puts $out "Hold buffers of [$block getName] at $corner by the path that they delay"
puts $out "([dict size $buffers] buffers, [llength $heads] chains and $branches branches off their worst paths; skew is launch minus capture clock arrival)"
puts $out ""

set classes {}
foreach row $rows {
  lassign $row head start_class end_class start end new slack skew
  set key "$start_class -> $end_class"
  dict lappend classes $key $row
}
puts $out [format "%-32s %7s %8s %10s %10s %10s" Class Chains Buffers "Skew med" "Skew min" "Skew max"]
set total 0
foreach key [lsort [dict keys $classes]] {
  set list [dict get $classes $key]
  set count 0
  set skews {}
  foreach row $list {
    incr count [lindex $row 5]
    lappend skews [lindex $row 7]
  }
  incr total $count
  set skews [lsort -real $skews]
  if {[string match "input port*" $key]} {
    set median "-"
    set low    "-"
    set high   "-"
  } else {
    set median [format %.1f [lindex $skews [expr {[llength $skews] / 2}]]]
    set low    [format %.1f [lindex $skews 0]]
    set high   [format %.1f [lindex $skews end]]
  }
  puts $out [format "%-32s %7d %8d %10s %10s %10s" $key [llength $list] $count $median $low $high]
}
puts $out [format "%-32s %7d %8d" Total [llength $rows] $total]
puts $out ""
puts $out "Input ports are launched at the SDC's reference pin, whose latency the"
puts $out "timer's skew leaves out; their skew is not given."
puts $out ""
puts $out "Chains (first buffer, start, end, buffers counted here, slack and skew in ps):"
foreach row [lsort -index 6 -real $rows] {
  lassign $row head start_class end_class start end new slack skew
  puts $out [format "  %-12s %-60s %-60s %3d %8.1f %8.1f" $head $start $end $new $slack $skew]
}
close $out
puts "hold_chains.tcl: [dict size $buffers] hold buffers in [llength $heads] chains and $branches branches, $total counted"
if {$total != [dict size $buffers]} {
  fail "[expr {[dict size $buffers] - $total}] hold buffers counted in no class"
}
