# -----------------------------------------------------------------------------
# chain_table.tcl
# Expected scan chain lengths from the stitcher's chain files
# -----------------------------------------------------------------------------
# usage: tclsh chain_table.tcl TABLE CHAIN_FILE [LANE_CHAIN_FILE]

# Reads one chain file into a dict: index -> {flops latches lanes}, where
# lanes is a list of {instance lane_chain}. The counts in each chain's header
# line must agree with its element lines.
proc read_chains {file_name} {
  set chains [dict create]
  set file [open $file_name r]
  set number 0
  set index ""
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {lindex $line 0} kind]} {
      error "$file_name:$number: unparsed line"
    }
    switch -- $kind {
      chain {
        if {[llength $line] != 7} {
          error "$file_name:$number: chain line without 7 fields"
        }
        lassign $line - index - - flops latches lane_chains
        if {[dict exists $chains $index]} {
          error "$file_name:$number: chain $index given twice"
        }
        dict set chains $index [dict create flops 0 latches 0 lanes {} \
          declared [list $flops $latches $lane_chains]]
      }
      flop - latch - lane {
        if {$index eq ""} {
          error "$file_name:$number: $kind before the first chain line"
        }
        switch -- $kind {
          flop  { dict update chains $index chain { dict incr chain flops } }
          latch { dict update chains $index chain { dict incr chain latches } }
          lane  {
            if {[llength $line] != 3} {
              error "$file_name:$number: lane line without instance and chain"
            }
            dict update chains $index chain { dict lappend chain lanes [lrange $line 1 2] }
          }
        }
      }
      default {
        error "$file_name:$number: unknown element '$kind'"
      }
    }
  }
  close $file

  if {[dict size $chains] == 0} {
    error "$file_name: no chains"
  }
  dict for {index chain} $chains {
    set counted [list [dict get $chain flops] [dict get $chain latches] [llength [dict get $chain lanes]]]
    if {$counted ne [dict get $chain declared]} {
      error "$file_name: chain $index declares [dict get $chain declared] (flops latches lanes), lists $counted"
    }
    if {[dict get $chain flops] == 0} {
      error "$file_name: chain $index has no flip-flops"
    }
  }
  return $chains
}

# =============================================================================
# Lengths
# =============================================================================

lassign $argv table_file chain_file lane_chain_file
if {$chain_file eq ""} {
  puts stderr "usage: tclsh chain_table.tcl TABLE CHAIN_FILE \[LANE_CHAIN_FILE\]"
  exit 2
}

set chains [read_chains $chain_file]
if {$lane_chain_file ne ""} {
  set lane_chains [read_chains $lane_chain_file]
}

# A lockup latch is transparent in the low phase and adds no cycle, so the
# length of a chain is the sum of the flip-flops on it, the lane's included.
set table [open $table_file w]
foreach index [lsort -integer [dict keys $chains]] {
  set chain  [dict get $chains $index]
  set length [dict get $chain flops]
  set parts  "[dict get $chain flops] own"
  foreach lane [dict get $chain lanes] {
    lassign $lane instance lane_index
    if {![info exists lane_chains]} {
      error "$chain_file: chain $index runs through $instance, but no lane chain file was given"
    }
    if {![dict exists $lane_chains $lane_index]} {
      error "$lane_chain_file: no chain $lane_index for $instance"
    }
    set lane_flops [dict get $lane_chains $lane_index flops]
    incr length $lane_flops
    append parts " + $lane_flops in $instance chain $lane_index"
  }
  puts $table "$index $length"
  puts [format "chain %2d  %5d flip-flops (%s), %d lockup latches" \
    $index $length $parts [dict get $chain latches]]
}
close $table
