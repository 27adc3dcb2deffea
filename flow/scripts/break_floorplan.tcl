# -----------------------------------------------------------------------------
# break_floorplan.tcl
# Damaged copy of a level for the floorplan check
# -----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set level [$block getName]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# =============================================================================
# Damages for this stage
# =============================================================================

set placed 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED}} {
    set placed 0
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set applicable [list pin]
if {$placed} {
  lappend applicable scan_cut scan_order scan_tie
}
if {$level eq "vr_lane"} {
  lappend applicable growth
} else {
  lappend applicable sram channel
  if {$placed} {
    lappend applicable lockup
  }
}
if {$routed} {
  lappend applicable high_wire low_wire
  if {$level eq "itapua_vr"} {
    lappend applicable keepout_wire
  }
}

# BREAK names the damages to make, by default every one that applies
set damages $applicable
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  set damages $::env(BREAK)
}
foreach damage $damages {
  if {$damage ni $applicable} {
    error "break_floorplan.tcl: $damage does not apply to $level here, only: $applicable"
  }
}

proc add_wire {name layer_name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "Wire $name on $layer_name from ($x0, $y0) to ($x1, $y1)"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set middle [expr {[llength $scan_flops] / 2}]

# =============================================================================
# Pins
# =============================================================================

# First signal pin onto the wrong edge
if {"pin" in $damages} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      break
    }
  }
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin

  set edge [expr {$level eq "vr_lane" ? "south" : "north"}]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $height}]
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $moved setPlacementStatus PLACED
  puts "Pin [$bterm getName] moved to the $edge edge"
}

# =============================================================================
# Scan chains
# =============================================================================

# One SI left open
if {"scan_cut" in $damages} {
  set flop [lindex $scan_flops $middle]
  [$flop findITerm SI] disconnect
  puts "SI of [$flop getName] disconnected"
}

# Two SI nets exchanged, so every SI stays driven but the order is wrong
if {"scan_order" in $damages} {
  set first  [[lindex $scan_flops [expr {$middle + 10}]] findITerm SI]
  set second [[lindex $scan_flops [expr {$middle + 20}]] findITerm SI]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "SI of [[$first getInst] getName] and [[$second getInst] getName] exchanged"
}

# One SI tied low
if {"scan_tie" in $damages} {
  set flop [lindex $scan_flops [expr {$middle + 30}]]
  set tie  [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]] damage_tie]
  $tie setLocation {*}[$flop getLocation]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block damage_tie_net]
  [$tie findITerm [lindex $::env(TIE_LOW) 1]] connect $net
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
  puts "SI of [$flop getName] tied low"
}

# First lockup latch bypassed: the lane's scan input taken from the latch's D
if {"lockup" in $damages} {
  foreach inst [$block getInsts] {
    if {[string match DLLx* [[$inst getMaster] getName]]} {
      break
    }
  }
  set input_net [[$inst findITerm D] getNet]
  set lane_pin  [lindex [[[$inst findITerm Q] getNet] getITerms] 0]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getInst] getMaster] ne [$inst getMaster] && ![$iterm isOutputSignal]} {
      set lane_pin $iterm
    }
  }
  $lane_pin disconnect
  $lane_pin connect $input_net
  puts "Lockup latch [$inst getName] bypassed at [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName]"
}

# =============================================================================
# Lane utilization
# =============================================================================

# BUFx24 cells stacked in the corner of the core until 10% more of it is full
if {"growth" in $damages} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set count [expr {int(ceil(0.10 * [$core dx] * double([$core dy]) / $cell_area))}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master damage_growth_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "$count BUFx24 cells added"
}

# =============================================================================
# Top macros and channels
# =============================================================================

# West SRAM of the first edge pair turned to MY
if {"sram" in $damages} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_edge_even0* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setPlacementStatus FIRM
      puts "[$inst getName] turned to MY"
    }
  }
}

# u_lane1 moved 2 um east, which widens its west channel past 12 um
if {"channel" in $damages} {
  set lane [$block findInst u_lane1]
  lassign [$lane getLocation] x y
  $lane setPlacementStatus PLACED
  $lane setLocation [expr {$x + 2 * $dbu}] $y
  $lane setPlacementStatus FIRM
  puts "u_lane1 moved 2 um east"
}

# =============================================================================
# Routed wires
# =============================================================================

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

if {"high_wire" in $damages} {
  set layer [expr {$level eq "vr_lane" ? "M6" : "M8"}]
  add_wire damage_high_wire $layer $centre_x $centre_y [expr {$centre_x + 10 * $dbu}] $centre_y
}

if {"low_wire" in $damages} {
  add_wire damage_low_wire M1 $centre_x $centre_y $centre_x [expr {$centre_y + 2 * $dbu}]
}

# M3 wire across the keep-out, found as the checker finds it
if {"keepout_wire" in $damages} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] >= 19.99 * $dbu && [$box getDY] >= 19.99 * $dbu} {
      set keepout_y [expr {([$box yMin] + [$box yMax]) / 2}]
      add_wire damage_keepout_wire M3 [expr {[$box xMin] - 2 * $dbu}] $keepout_y \
        [expr {[$box xMax] + 2 * $dbu}] $keepout_y
    }
  }
}

# New cells get their supplies, so that only the damage itself is seen
global_connect

puts "Damages: $damages"
write_db $::env(BROKEN_DB)
