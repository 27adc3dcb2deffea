# -----------------------------------------------------------------------------
# leakage.tcl
# Leakage recovery by Vt and drive on the routed database
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/leakage
set started [clock seconds]

# The stage runs in two sessions, LEAKAGE_STEP = select and then apply.
# extract_parasitics rewrites the wires of every net in the session's
# database (all 2,001 nets sampled on the lane), and the detailed router,
# run after it around the kept wires, stood at 418,505 violations at 30% of
# its first pass, against 2,801 for the same moves on the database as read.
# So the moves are chosen on the extracted database in one session, and
# applied, routed and written from the routed database in the next, which
# extracts only after the database is written.
set step select
if {[info exists ::env(LEAKAGE_STEP)] && $::env(LEAKAGE_STEP) ne ""} {
  set step $::env(LEAKAGE_STEP)
}
if {$step ni {select apply}} {
  error "leakage.tcl: LEAKAGE_STEP must be select or apply, not $step"
}

# The typical corner is loaded for its leakage only; the others time
if {"tt" ni $::env(FLOW_CORNERS)} {
  error "leakage.tcl: FLOW_CORNERS must name tt, whose views give the leakage"
}
set timing_corners [lsearch -all -inline -not -exact $::env(FLOW_CORNERS) tt]

source [file join [file dirname [info script]] libraries.tcl]
set source_stage route
if {[info exists ::env(LEAKAGE_SOURCE)] && $::env(LEAKAGE_SOURCE) ne ""} {
  set source_stage $::env(LEAKAGE_SOURCE)
}
read_db $::env(BUILD_DIR)/$source_stage/$design.odb
source $::env(SET_RC)

set ::SIGNOFF_MODE     $::env(FLOW_MODE)
set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
namespace eval leakage {}

# Fillers take their neighbours' implant, so a database that already has
# them gives them up here and the final stage places them again.
remove_fillers

# =============================================================================
# Margins
# =============================================================================

# No endpoint may end below the margin, or below its own slack before this
# stage where that was already less. The defaults are the flow's repair
# margins above sign-off.
set setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(LEAKAGE_SETUP_MARGIN)] && $::env(LEAKAGE_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(LEAKAGE_SETUP_MARGIN)
}
set hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(LEAKAGE_HOLD_MARGIN)] && $::env(LEAKAGE_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(LEAKAGE_HOLD_MARGIN)
}
set batch_size 1000
if {[info exists ::env(LEAKAGE_BATCH)] && $::env(LEAKAGE_BATCH) ne ""} {
  set batch_size $::env(LEAKAGE_BATCH)
}
puts [format "leakage.tcl: setup margin %s ps, hold margin %s ps, batches of %d cells" \
  $setup_margin $hold_margin $batch_size]

# =============================================================================
# Extraction
# =============================================================================

# As sign-off extracts: the kit's via resistances on the cuts, then the
# rules file. Each corner reads the SPEF with -corner. Read once for all
# corners, the lane's hold at FF came out 7.0 ps against sign-off's 5.7.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc leakage::extract {tag} {
  global out_dir
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/$tag.spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $out_dir/$tag.spef
  }
}

# =============================================================================
# Reports
# =============================================================================

proc leakage::worst {corner check} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]
}

proc leakage::report_timing {title} {
  puts "$title:"
  puts [format "  %-6s %11s %11s" Corner "Setup (ps)" "Hold (ps)"]
  foreach corner $::timing_corners {
    puts [format "  %-6s %11.1f %11.1f" $corner [leakage::worst $corner max] [leakage::worst $corner min]]
  }
}

# Cells and TT leakage by Vt, counted as checks/power/vt_mix.tcl counts
# them: taps, fillers and macros left out
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
proc leakage::report_vt {title} {
  set flavour_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $::physical_types} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> letter]} {
      dict set flavour_of [$master getName] [dict get {R RVT L LVT SL SLVT} $letter]
    }
  }
  foreach flavour {RVT LVT SLVT} {
    set cells($flavour) 0
    set power($flavour) 0.0
  }
  set scene [sta::find_scene tt]
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[dict exists $flavour_of $name]} {
      set flavour [dict get $flavour_of $name]
      incr cells($flavour)
      set power($flavour) [expr {$power($flavour) + [lindex [sta::instance_power $cell $scene] 2]}]
    }
  }
  set total_cells [expr {$cells(RVT) + $cells(LVT) + $cells(SLVT)}]
  set total_power [expr {$power(RVT) + $power(LVT) + $power(SLVT)}]
  puts "$title:"
  puts [format "  %-6s %8s %8s %14s" Vt Cells Share "TT leakage (uW)"]
  foreach flavour {RVT LVT SLVT} {
    puts [format "  %-6s %8d %7.1f%% %14.3f" $flavour $cells($flavour) \
      [expr {100.0 * $cells($flavour) / max(1, $total_cells)}] [expr {1e6 * $power($flavour)}]]
  }
  puts [format "  %-6s %8d %7.1f%% %14.3f" Total $total_cells 100.0 [expr {1e6 * $total_power}]]
}

# =============================================================================
# Endpoint floors
# =============================================================================

# Endpoints below the margin at the start keep their own slack, less a
# tolerance, as their floor, and the others the margin. A change that takes
# any endpoint below its floor is undone.
set tolerance 0.1

proc leakage::below_margin {corner check {paths 1}} {
  set margin [expr {$check eq "max" ? $::setup_margin : $::hold_margin}]
  find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count $paths -unique_paths_to_endpoint -slack_max $margin
}

# Pins over the slew limit at a corner, with their slew. A step up in Vt
# slows a cell's output edge as well as its delay: on run top-route-7 two
# OR4x1 cells moved from LVT to RVT took their loads, 70 um away, to 329 and
# 324 ps at SS, over the limit of 320, while every endpoint kept its margin.
proc leakage::slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -digits 3
  set text [sta::redirect_string_end]
  set found {}
  set lines 0
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    incr lines
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> pin slew]} {
      error "leakage.tcl: unreadable slew check: $line"
    }
    dict set found $pin $slew
  }
  if {$lines != [dict size $found]} {
    error "leakage.tcl: $lines slew violations reported at $corner, [dict size $found] pins read"
  }
  return $found
}

# The broken endpoints, and the cells off the clock network that their
# five worst paths each run through or load, by name. A path end lives only
# until the next find_timing_paths, so its cells are read at once. A load
# counts because a smaller input pin speeds up its driver, and hold on the
# driver's other loads can break that way.
proc leakage::broken {} {
  set ends {}
  set cells {}
  foreach corner $::timing_corners {
    foreach check {max min} {
      set margin [expr {$check eq "max" ? $::setup_margin : $::hold_margin}]
      foreach end [leakage::below_margin $corner $check 5] {
        set key "$corner $check [get_full_name [$end pin]]"
        set floor $margin
        if {[dict exists $::floors $key]} {
          set floor [expr {[dict get $::floors $key] - $::tolerance}]
        }
        if {[sta::time_sta_ui [$end slack]] >= $floor} {
          continue
        }
        dict set ends $key 1
        foreach pin [[$end path] pins] {
          if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
            continue
          }
          foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {![$other is_top_level_port]} {
              dict set cells [get_full_name [get_cells -of_objects $other]] 1
            }
          }
        }
      }
    }
  }
  # Pins newly over the slew limit, or further over it, and the cells on
  # their nets
  foreach corner $::timing_corners {
    dict for {name slew} [leakage::slew_violators $corner] {
      set key "$corner $name"
      if {[dict exists $::slew_floors $key] && $slew <= [dict get $::slew_floors $key] + $::tolerance} {
        continue
      }
      dict set ends "$corner slew $name" 1
      set object [get_pins -quiet $name]
      if {[llength $object] == 0} {
        set object [get_ports -quiet $name]
      }
      if {[llength $object] != 1} {
        error "leakage.tcl: slew check on $name, which the timer does not find"
      }
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $object]] {
        dict set cells [get_full_name [get_cells -of_objects $other]] 1
      }
    }
  }
  list [dict size $ends] [dict keys $cells]
}

# Size and pin shapes of a master. A change of Vt keeps both, so the
# cell's wires stay; only a cell whose footprint changed needs its nets
# routed again.
set footprints {}
proc leakage::footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend boxes [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      lappend shape [$term getName] $boxes
    }
    dict set footprints $name $shape
  }
  dict get $footprints $name
}

# =============================================================================
# Apply step
# =============================================================================

# The moves that the select step wrote, on the routed database as read
if {$step eq "apply"} {
  source $out_dir/selection.tcl
  set changes [open $out_dir/changes.txt]
  set swapped 0
  set resized {}
  while {[gets $changes line] >= 0} {
    lassign $line name previous target
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $previous} {
      error "leakage.tcl: $name is no $previous in $source_stage/$design.odb"
    }
    set master [[ord::get_db] findMaster $target]
    if {[leakage::footprint $master] ne [leakage::footprint [$inst getMaster]]} {
      lappend resized $inst
    }
    $inst swapMaster $master
    incr swapped
  }
  close $changes
  puts "leakage.tcl: $swapped cells changed, [llength $resized] of them with a new footprint"

  # Routing of resized cells
  # Every cell keeps its origin, and a smaller drive is never wider, so
  # nothing is legalized. The wires of each net on a resized cell go. The
  # incremental global route takes a net as changed only when a pin joins
  # or leaves it, so one pin of each such net leaves and joins again; the
  # router then gives new guides to those whose new pins fall outside the
  # old ones.
  if {[llength $resized]} {
    set clock_layers $::env(ROUTING_LAYERS)
    if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
      set clock_layers $::env(CLOCK_ROUTING_LAYERS)
    }
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $clock_layers
    foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }

    global_route -start_incremental

    set touched {}
    foreach inst $resized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts "leakage.tcl: wires of [dict size $touched] nets on resized cells removed"

    global_route -end_incremental -congestion_iterations 5 -allow_congestion \
      -congestion_report_file $out_dir/congestion.rpt
    global_connect

    # The detailed router keeps the wires of the other nets through its
    # first passes and routes only the nets without wires
    detailed_route \
      -output_drc $out_dir/drc.rpt \
      -droute_end_iter 64 \
      -verbose 1

    if {![design_is_routed]} {
      error "leakage.tcl: $design has unrouted nets"
    }
    puts "leakage.tcl: [drt::detailed_route_num_drvs] routing violations left"
  }

  write_db $out_dir/$design.odb
  leakage::extract recovered

  leakage::report_vt "Vt mix after leakage recovery"
  puts "leakage.tcl: [lindex [leakage::broken] 0] endpoints below their floor or pins over their slew"
  foreach corner $timing_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $out_dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
      > $out_dir/hold_$corner.rpt
  }
  puts [format "leakage.tcl: apply step %d s" [expr {[clock seconds] - $started}]]
  leakage::report_timing "After leakage recovery"

  # A stage that worsens a failing check stops here, before fill
  foreach corner $timing_corners {
    foreach check {max min} {
      set after [leakage::worst $corner $check]
      set before [dict get $worst_before "$corner $check"]
      if {$after < 0 && $after < $before - $tolerance} {
        error [format "leakage.tcl: %s %s slack %.1f ps, %.1f ps before" $corner \
          [dict get {max setup min hold} $check] $after $before]
      }
    }
  }
  exit
}

# =============================================================================
# Select step
# =============================================================================

leakage::extract routed
leakage::report_timing "Before leakage recovery"
leakage::report_vt "Vt mix before leakage recovery"

set worst_before {}
foreach corner $timing_corners {
  foreach check {max min} {
    dict set worst_before "$corner $check" [leakage::worst $corner $check]
  }
}

set floors {}
foreach corner $timing_corners {
  foreach check {max min} {
    foreach end [leakage::below_margin $corner $check] {
      dict set floors "$corner $check [get_full_name [$end pin]]" [sta::time_sta_ui [$end slack]]
    }
  }
}
puts "leakage.tcl: [dict size $floors] endpoints start below their margin"

# Pins already over the slew limit may not get worse
set slew_floors {}
foreach corner $timing_corners {
  dict for {name slew} [leakage::slew_violators $corner] {
    dict set slew_floors "$corner $name" $slew
  }
}
puts "leakage.tcl: [dict size $slew_floors] pins start over the slew limit"

# =============================================================================
# Candidates
# =============================================================================

# Standard cells off the clock network. Registers, clock gates, clock
# buffers and lockup latches all have a pin on a clock net and keep their
# cell, so that the tree's insertion delay and skew stay as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
      || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    lappend candidates $inst
  }
}
puts "leakage.tcl: [llength $candidates] candidate cells off the clock network"

# With LEAKAGE_KEEP_BOUNDARY = 1 (the lane), the cells of the boundary
# paths keep their cells too: the fan-out of the input ports other than the
# clock up to the first registers, and the fan-in of the output ports. The
# arcs of the block's timing views run through these cells only, so the
# views stay as the top was built against.
if {[info exists ::env(LEAKAGE_KEEP_BOUNDARY)] && $::env(LEAKAGE_KEEP_BOUNDARY) eq "1"} {
  # Traced on the netlist: forward from each input net through the cells
  # off the clock network, and back from each output net through them;
  # registers, clock gates and latches end a trace.
  set free {}
  foreach inst $candidates {
    dict set free [$inst getName] 1
  }
  set boundary {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      lappend queue [list [$bterm getIoType] $net]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    set key "$direction [$net getName]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        set wanted out
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        set wanted in
      } else {
        continue
      }
      if {![dict exists $free $name]} {
        continue
      }
      dict set boundary $name 1
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net isSpecial]} {
          continue
        }
        if {($wanted eq "out" && [$next isOutputSignal]) || ($wanted eq "in" && [$next isInputSignal])} {
          lappend queue [list $direction $next_net]
        }
      }
    }
  }
  set kept {}
  foreach inst $candidates {
    if {![dict exists $boundary [$inst getName]]} {
      lappend kept $inst
    }
  }
  puts "leakage.tcl: [expr {[llength $candidates] - [llength $kept]}] of them on boundary paths keep their cells"
  if {[dict size $boundary] == 0} {
    error "leakage.tcl: no boundary cells found"
  }
  set candidates $kept
}

proc leakage::dont_use {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next master of a move, or "" where there is none: one Vt up, or the
# next smaller drive of the same Vt that is no wider, so that the cell
# keeps its place and overlaps nothing
set target_cache {}
proc leakage::target {kind name} {
  global target_cache
  if {[dict exists $target_cache "$kind $name"]} {
    return [dict get $target_cache "$kind $name"]
  }
  set db [ord::get_db]
  set master [$db findMaster $name]
  set found ""
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt
  if {$kind eq "vt"} {
    if {$vt ne "R"} {
      set candidate ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
      if {[$db findMaster $candidate] ne "NULL" && ![leakage::dont_use $candidate]} {
        set found $candidate
      }
    }
  } elseif {[regexp {^(.*)x(\d+)f?$} $base -> family drive]} {
    set best 0
    foreach library [$db getLibs] {
      foreach other [$library getMasters] {
        set other_name [$other getName]
        if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" $other_name -> other_drive]
            || $other_drive >= $drive || $other_drive <= $best
            || [$other getWidth] > [$master getWidth]
            || [llength [$other getMTerms]] != [llength [$master getMTerms]]
            || [leakage::dont_use $other_name]} {
          continue
        }
        set best $other_drive
        set found $other_name
      }
    }
  }
  dict set target_cache "$kind $name" $found
  return $found
}

# Worst setup slack through a cell and its slowest arc, in ps
proc leakage::pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc leakage::arrival {pin} {
  set arrival -1e30
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set arrival [expr {max($arrival, $value)}]
    }
  }
  return $arrival
}

proc leakage::slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [leakage::pin $iterm] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  return $slack
}

proc leakage::delay {inst} {
  set latest_in -1e30
  set latest_out -1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set latest_out [expr {max($latest_out, [leakage::arrival [leakage::pin $iterm]])}]
    } elseif {[$iterm isInputSignal]} {
      set latest_in [expr {max($latest_in, [leakage::arrival [leakage::pin $iterm]])}]
    }
  }
  if {$latest_in < -1e20 || $latest_out < -1e20} {
    return 0.0
  }
  return [expr {max(0.0, $latest_out - $latest_in)}]
}

proc leakage::nets {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal])
        || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend found [$net getName]
    }
  }
  return $found
}

# =============================================================================
# Moves
# =============================================================================

# A new drive changes the cell's pins, and its nets must be routed again.
# On the lane, drive steps after the Vt steps saved another 0.05 uW (of
# 12.92 uW at TT), and the apply step, mostly the detailed route of their
# 1,001 nets, took 107 minutes at 3 threads. They run only with
# LEAKAGE_RESIZE = 1.
set resize 0
if {[info exists ::env(LEAKAGE_RESIZE)] && $::env(LEAKAGE_RESIZE) ne ""} {
  set resize $::env(LEAKAGE_RESIZE)
}

# A cell joins a batch only when its slack, less an allowance for the move,
# stays above the setup margin. One Vt up slows a cell by about a quarter
# at SS (NAND2x1 from LVT to RVT: 24%), and a drive step down can double
# its delay; the allowances take the next stage's slower input with them.
set allowance {vt 0.3 size 1.0}

# Within a batch no cell drives another, so that two changes on one path
# do not add up unseen. A batch that still breaks an endpoint once its
# suspects are undone goes back whole, and the batches halve until they
# pass; a single move that breaks with no suspect is dropped.
set original {}
set rejected {}
set batches 0
set limit $batch_size
foreach kind [expr {$resize ? {vt size} : {vt}}] {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moves {}
    foreach inst $candidates {
      set name [$inst getName]
      if {[dict exists $rejected "$kind $name"]} {
        continue
      }
      set target [leakage::target $kind [[$inst getMaster] getName]]
      if {$target eq ""} {
        continue
      }
      set slack [leakage::slack $inst]
      if {$slack > $setup_margin} {
        lappend moves [list $slack $inst $target]
      }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    set kept_in_pass 0

    while {[llength $moves]} {
      set batch {}
      set deferred {}
      set driven {}
      set loading {}
      foreach move $moves {
        lassign $move slack inst target
        if {[dict size $batch] >= $limit} {
          lappend deferred $move
          continue
        }
        set inputs [leakage::nets $inst in]
        set outputs [leakage::nets $inst out]
        set conflict 0
        foreach net $inputs {
          if {[dict exists $driven $net]} {
            set conflict 1
          }
        }
        foreach net $outputs {
          if {[dict exists $loading $net]} {
            set conflict 1
          }
        }
        if {$conflict} {
          lappend deferred $move
          continue
        }
        set slack [leakage::slack $inst]
        if {$slack - [dict get $allowance $kind] * [leakage::delay $inst] < $setup_margin} {
          continue
        }
        foreach net $inputs {
          dict set loading $net 1
        }
        foreach net $outputs {
          dict set driven $net 1
        }
        dict set batch [$inst getName] [list $inst [[$inst getMaster] getName] $target $slack]
      }
      if {[dict size $batch] == 0} {
        break
      }
      incr batches

      set changed {}
      dict for {name entry} $batch {
        lassign $entry inst previous target
        if {![dict exists $original $name]} {
          dict set original $name $previous
        }
        $inst swapMaster [[ord::get_db] findMaster $target]
        dict set changed $name $previous
      }

      # Suspects undone, five rounds at most
      lassign [leakage::broken] broken cells
      for {set round 0} {$broken && $round < 5} {incr round} {
        set suspects [lmap name $cells {if {[dict exists $changed $name]} {set name} else continue}]
        if {![llength $suspects]} {
          break
        }
        foreach name $suspects {
          set inst [lindex [dict get $batch $name] 0]
          $inst swapMaster [[ord::get_db] findMaster [dict get $changed $name]]
          dict unset changed $name
          dict set rejected "$kind $name" 1
        }
        lassign [leakage::broken] broken cells
      }

      set returned {}
      if {$broken} {
        dict for {name previous} $changed {
          lassign [dict get $batch $name] inst previous target slack
          $inst swapMaster [[ord::get_db] findMaster $previous]
          if {$limit == 1} {
            dict set rejected "$kind $name" 1
          } else {
            lappend returned [list $slack $inst $target]
          }
        }
        set changed {}
        set limit [expr {max(1, [dict size $batch] / 2)}]
      } elseif {$limit < $batch_size} {
        set limit [expr {min($batch_size, 2 * $limit)}]
      }
      incr kept_in_pass [dict size $changed]
      puts [format "leakage.tcl: %s pass %d, batch %d: %d of %d kept, setup %.1f ps, hold %.1f ps" \
        $kind $pass $batches [dict size $changed] [dict size $batch] \
        [tcl::mathfunc::min {*}[lmap c $timing_corners {leakage::worst $c max}]] \
        [tcl::mathfunc::min {*}[lmap c $timing_corners {leakage::worst $c min}]]]

      set moves [concat $returned $deferred]
    }
    if {$kept_in_pass == 0} {
      break
    }
  }
}

# =============================================================================
# Selection
# =============================================================================

# A move back and forth can end on the cell it started from
set report [open $out_dir/changes.txt w]
set swapped 0
set resized 0
dict for {name previous} $original {
  set master [[$block findInst $name] getMaster]
  if {[$master getName] eq $previous} {
    continue
  }
  puts $report [list $name $previous [$master getName]]
  incr swapped
  if {[leakage::footprint $master] ne [leakage::footprint [[ord::get_db] findMaster $previous]]} {
    incr resized
  }
}
close $report

set report [open $out_dir/selection.tcl w]
puts $report [list set worst_before $worst_before]
puts $report [list set floors $floors]
puts $report [list set slew_floors $slew_floors]
close $report

puts [format "leakage.tcl: %d cells to change, %d of them with a new footprint, %d moves undone, %d batches" \
  $swapped $resized [dict size $rejected] $batches]
puts [format "leakage.tcl: select step %d s" [expr {[clock seconds] - $started}]]
