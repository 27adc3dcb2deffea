# -----------------------------------------------------------------------------
# vt_mix.tcl
# Vt mix and TT leakage of one level
# -----------------------------------------------------------------------------

foreach name {VT_DB VT_LIBS VT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VT FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(VT_DB)]} {
  puts "VT FAIL: $::env(VT_DB) is missing"
  exit 1
}

suppress_message STA 1212
read_db $::env(VT_DB)
foreach lib $::env(VT_LIBS) {
  read_liberty $lib
}

set block [ord::get_db_block]
set level [$block getName]

set slvt_limit 35.0
set rvt_floor  30.0

# =============================================================================
# Cells by master
# =============================================================================

# Taps (CORE WELLTAP) and fillers and decaps (CORE SPACER) have no logic and
# no Liberty view, so they are left out of the mix.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set counts   [dict create]
set physical [dict create]
set macros   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict lappend macros $name [$inst getName]
  } elseif {[$master getType] in $physical_types} {
    dict incr physical [$master getType]
  } else {
    dict incr counts $name
  }
}

# =============================================================================
# Vt flavour
# =============================================================================

set flavours {RVT LVT SLVT}
set suffix   {R RVT L LVT SL SLVT}
foreach flavour $flavours {
  set cells($flavour)   0
  set leakage($flavour) 0.0
}

set problems {}
dict for {name count} $counts {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> letter]} {
    lappend problems "$name has no Vt suffix"
    continue
  }
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend problems "$name has no TT Liberty view"
    continue
  }
  set flavour_of($name) [dict get $suffix $letter]
  incr cells($flavour_of($name)) $count
}
set unviewed {}
foreach name [dict keys $macros] {
  if {[get_lib_cells -quiet */$name] eq ""} {
    lappend problems "macro $name has no TT Liberty view"
    lappend unviewed $name
  }
}

set counted 0
foreach flavour $flavours {
  incr counted $cells($flavour)
}

# =============================================================================
# Leakage
# =============================================================================

# No activity is read, since leakage depends only on the state probabilities,
# which take their defaults. Each figure is the Liberty leakage of the TT views.
set scene [sta::cmd_scene]
set design_leakage [lindex [sta::design_power $scene] 2]

set macro_leakage [dict create]
foreach name [dict keys $macros] {
  dict set macro_leakage $name 0.0
}
foreach cell [get_cells *] {
  set name  [get_property $cell ref_name]
  set power [lindex [sta::instance_power $cell $scene] 2]
  if {[info exists flavour_of($name)]} {
    set leakage($flavour_of($name)) [expr {$leakage($flavour_of($name)) + $power}]
  } elseif {[dict exists $macro_leakage $name]} {
    dict set macro_leakage $name [expr {[dict get $macro_leakage $name] + $power}]
  }
}

set cell_leakage 0.0
foreach flavour $flavours {
  set cell_leakage [expr {$cell_leakage + $leakage($flavour)}]
}
set total_macro_leakage 0.0
dict for {name power} $macro_leakage {
  set total_macro_leakage [expr {$total_macro_leakage + $power}]
}

# =============================================================================
# Report
# =============================================================================

set lines {}
lappend lines "Vt mix and TT leakage of $level"
lappend lines "Database   $::env(VT_DB)"
lappend lines ""
lappend lines [format "%-8s %10s %9s %14s" Flavour Cells Share "Leakage (uW)"]
foreach flavour $flavours {
  set share($flavour) [expr {$counted > 0 ? 100.0 * $cells($flavour) / $counted : 0.0}]
  lappend lines [format "%-8s %10d %8.1f%% %14.3f" $flavour $cells($flavour) $share($flavour) \
                   [expr {1e6 * $leakage($flavour)}]]
}
lappend lines [format "%-8s %10d %8.1f%% %14.3f" Total $counted 100.0 [expr {1e6 * $cell_leakage}]]
lappend lines ""

set kinds    {CORE_WELLTAP taps CORE_SPACER {fillers and decaps} CORE_ANTENNACELL {antenna cells}}
set left_out {}
dict for {type count} $physical {
  set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : "end caps"}]
  lappend left_out "$count $kind ($type)"
}
if {[llength $left_out] == 0} {
  set left_out {none}
}
lappend lines "Left out as physical-only: [join $left_out {, }]"
if {[dict size $macros] == 0} {
  lappend lines "Macros: none"
}
dict for {name instances} $macros {
  set power [dict get $macro_leakage $name]
  if {$name in $unviewed} {
    lappend lines [format "Macro %s: %d instances, no view" $name [llength $instances]]
  } elseif {$power > 0.0} {
    lappend lines [format "Macro %s: %d instances, leakage %.3f uW in its typical view" \
                     $name [llength $instances] [expr {1e6 * $power}]]
  } else {
    lappend lines [format "Macro %s: %d instances, its typical view carries no leakage" \
                     $name [llength $instances]]
  }
}
if {[dict size $macros] > 0} {
  lappend lines "Macro views are typical only, so their figures are estimates."
}
lappend lines ""
lappend lines "Leakage is read from these Liberty views, with default state probabilities:"
foreach lib $::env(VT_LIBS) {
  lappend lines "  [file tail $lib]"
}
lappend lines ""

set failed 0
foreach problem $problems {
  lappend lines "VT FAIL $level: $problem"
  set failed 1
}
# The cells and macros must add up to the design's own leakage, or some
# instance was not matched to a view
set accounted [expr {$cell_leakage + $total_macro_leakage}]
if {abs($accounted - $design_leakage) > 0.001 * $design_leakage} {
  lappend lines [format "VT FAIL %s: cells and macros give %.3f uW, the design %.3f uW" \
                   $level [expr {1e6 * $accounted}] [expr {1e6 * $design_leakage}]]
  set failed 1
}
if {$counted == 0} {
  lappend lines "VT FAIL $level: no standard cells were counted"
  set failed 1
}
if {$share(SLVT) > $slvt_limit} {
  lappend lines [format "VT FAIL %s: SLVT %.1f%% is above %.0f%%" $level $share(SLVT) $slvt_limit]
  set failed 1
}
if {$share(RVT) < $rvt_floor} {
  lappend lines [format "VT FAIL %s: RVT %.1f%% is below %.0f%%" $level $share(RVT) $rvt_floor]
  set failed 1
}
if {!$failed} {
  lappend lines [format "VT PASS %s: SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)" \
                   $level $share(SLVT) $slvt_limit $share(RVT) $rvt_floor]
}

set report [open $::env(VT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

exit $failed
