# -----------------------------------------------------------------------------
# trim.tcl
# Hold and setup misses left after the patch stage's route, mended by Vt alone
# -----------------------------------------------------------------------------

# Runs after the patch stage, where a level has one. Any route of the
# whole block moves clock arrivals by some ps, so a route cannot be the
# last step of a hold repair. Here no wire moves: on the extracted
# database, an endpoint that misses hold at the fast corner by less than
# TRIM_LIMIT gets its capture clock earlier, by the buffer that drives its
# clock pin moving to the next faster Vt (RVT to LVT to SLVT, same drive and
# footprint). Only a buffer whose loads are all clock pins of macros is
# changed, so that no register launches earlier. The database is timed again
# on the same parasitics. Setup misses at the slow corner are then mended the
# same way on their paths' logic cells (below).

# Two sessions (TRIM_STEP): select extracts, chooses the changes, times
# them and lists them; apply makes them on the database as read and writes
# it. extract_parasitics rewrites the wires of every net in its session, so
# no database is written after it (see flow/scripts/eco.tcl).

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/trim
set step    $::env(TRIM_STEP)

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/patch/$design.odb
source $::env(SET_RC)

if {$step eq "apply"} {
  set file [open $out_dir/changes.txt]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name previous target
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $previous} {
      error "trim.tcl: $name is no $previous in patch/$design.odb"
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    incr count
  }
  close $file
  puts "trim.tcl: $count cells changed"
  write_db $out_dir/$design.odb
  exit
}
if {$step ne "select"} {
  error "trim.tcl: TRIM_STEP must be select or apply, not $step"
}

set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set limit 10.0
set target 2.0

set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/trimmed.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $out_dir/trimmed.spef
}

namespace eval trim {}
proc trim::report {title} {
  puts "$title:"
  foreach corner $::env(FLOW_CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
trim::report "Before the trim"

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped {}
for {set pass 0} {$pass < 2} {incr pass} {
  set paths [find_timing_paths -path_delay min -scenes ff -slack_max $target \
    -group_path_count 200 -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack < -$limit} {
      puts [format "trim.tcl: %s misses by %.1f ps, beyond the %.0f ps a Vt step can give" $endpoint [expr {-$slack}] $limit]
      continue
    }
    # The clock pin that the check refers to
    set clock_pin [sta::sta_to_db_pin [get_property $path endpoint_clock_pin]]
    set buffer ""
    set net [$clock_pin getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set only_macros 1
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set only_macros 0
      }
    }
    set master [[$buffer getMaster] getName]
    set next ""
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set next [string range $master 0 end-[string length $from]]$to
        break
      }
    }
    if {!$only_macros || $next eq "" || $next eq $master} {
      puts [format "trim.tcl: %s at %.1f ps; its clock buffer %s is not changed" $endpoint $slack [$buffer getName]]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $next]
    lappend swapped [list [$buffer getName] $master $next]
    incr changed
    puts [format "trim.tcl: %s at %.1f ps: %s from %s to %s" $endpoint $slack [$buffer getName] $master $next]
  }
  if {$changed == 0} {
    break
  }
}
puts "trim.tcl: [llength $swapped] clock buffers moved to a faster Vt"

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# An endpoint that misses setup at the slow corner by less than
# setup_limit gets the logic cells of its worst path, the slowest stage
# first, moved to the next faster Vt (same drive and footprint), until it
# meets the target. A move stands only if every hold path through the cell
# still meets the target at the fast corner and the endpoint gained from it;
# else the cell goes back. Registers, latches and clock gates keep their
# cells, so that no clock arrival and no launch moves.
set setup_limit 20.0
set clock_buffers [llength $swapped]

proc trim::next_vt {master faster} {
  foreach {from to} $faster {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc trim::setup_slack {endpoint} {
  set paths [find_timing_paths -path_delay max -scenes ss -to $endpoint -group_path_count 1]
  if {![llength $paths]} {
    error "trim.tcl: no setup path to $endpoint"
  }
  get_property [lindex $paths 0] slack
}

proc trim::hold_through {pin} {
  set paths [find_timing_paths -path_delay min -scenes ff -through $pin -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

set setup_cells 0
set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
  -group_path_count 50 -endpoint_path_count 1]
foreach path $paths {
  set endpoint_pin [get_property $path endpoint]
  set endpoint [get_full_name $endpoint_pin]
  set slack [get_property $path slack]
  if {$slack < -$setup_limit} {
    puts [format "trim.tcl: %s misses setup by %.1f ps, beyond the %.0f ps that Vt steps are asked for" \
      $endpoint [expr {-$slack}] $setup_limit]
    continue
  }
  # Stage delays of the path's logic cells: input pin to output pin
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # Instance pins are named instance/pin; ports have no slash
    set pin_name [get_full_name $pin]
    set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {$previous ne ""} {
      lassign $previous previous_cell previous_arrival
      if {$cell_name ne "" && $cell_name eq $previous_cell && [get_property $pin direction] eq "output"} {
        set iterm [sta::sta_to_db_pin $pin]
        lappend stages [list [[$iterm getInst] getName] $pin [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous [list $cell_name $arrival]
  }
  foreach stage [lsort -real -decreasing -index 2 $stages] {
    if {$slack >= $target} {
      break
    }
    lassign $stage name out_pin delay
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      continue
    }
    set next [trim::next_vt $master $faster]
    if {$next eq "" || $next eq $master} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    set now [trim::setup_slack $endpoint]
    set hold [trim::hold_through $out_pin]
    if {$now <= $slack || $hold < $target} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "trim.tcl: %s: %s to %s not kept (setup %.1f ps, hold through it %.1f ps)" \
        $endpoint $name $next $now $hold]
      continue
    }
    lappend swapped [list $name $master $next]
    incr setup_cells
    puts [format "trim.tcl: %s from %.1f to %.1f ps setup: %s from %s to %s (hold through it %.1f ps)" \
      $endpoint $slack $now $name $master $next $hold]
    set slack $now
  }
  if {$slack < 0} {
    puts [format "trim.tcl: %s still misses setup by %.1f ps" $endpoint [expr {-$slack}]]
  }
}
puts "trim.tcl: $setup_cells logic cells moved to a faster Vt for setup"
trim::report "After the trim"

set file [open $out_dir/changes.txt w]
foreach line $swapped {
  puts $file $line
}
close $file
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $out_dir/hold_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $out_dir/setup_ss.rpt
