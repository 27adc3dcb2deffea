# -----------------------------------------------------------------------------
# ci_check.tcl
# Constraint, macro and supply checks after global placement
# -----------------------------------------------------------------------------

set design $::env(DESIGN)

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(BUILD_DIR)/place/${design}_global.odb
source $::env(SET_RC)

set block [ord::get_db_block]
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set failed {}

# Result line for the CI log
proc result {name problems} {
  global failed
  set count [llength $problems]
  if {$count == 0} {
    puts "CHECK $::SIGNOFF_MODE $name PASS"
    return
  }
  lappend failed $name
  puts "CHECK $::SIGNOFF_MODE $name FAIL $count, such as:"
  foreach problem [lrange $problems 0 9] {
    puts "    $problem"
  }
}

# =============================================================================
# Constraints
# =============================================================================

# Any warning while the SDC is read counts, a name that matches nothing most
# of all, because the constraint is then silently dropped.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
result sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} $sdc_log]

estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, ports without a delay, loops
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
result check_setup [lsearch -all -inline -not [split $setup_log "\n"] {}]

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros $problems

# =============================================================================
# Supplies
# =============================================================================

set problems {}
foreach {type supply} {POWER VDD GROUND VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
    lappend problems "$supply has no grid"
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
    }
  }
}
result supplies $problems

if {[llength $failed]} {
  error "ci_check.tcl: $::SIGNOFF_MODE failed [join $failed {, }]"
}
