# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set level [$block getName]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set die      [$block getDieArea]
set core     [$block getCoreArea]
set tech     [ord::get_db_tech]

# =============================================================================
# Level settings
# =============================================================================

switch $level {
  vr_lane {
    set pin_top_layer    M5
    set supply_top_layer M5
    set pin_sides        {* north}
  }
  itapua_vr {
    set pin_top_layer    M7
    set supply_top_layer M9
    set pin_sides        {s_axis_* west m_axis_* east * south}
  }
  default {
    error "check_floorplan.tcl: no targets for level $level"
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# =============================================================================
# Pins by edge and layer
# =============================================================================

set wrong_side {}
set wrong_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set found [expr {[$box yMax] >= [$die yMax] ? "north" :
                       [$box yMin] <= [$die yMin] ? "south" :
                       [$box xMin] <= [$die xMin] ? "west"  :
                       [$box xMax] >= [$die xMax] ? "east"  : "inside"}]
      if {$found ne $side} {
        lappend wrong_side "$name ($found)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $pin_top_layer]} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
    }
  }
}
report pin_sides [expr {$pin_count > 0 && [llength $wrong_side] == 0}] \
  "$pin_count pin shapes, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
report pin_layers [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] pins above $pin_top_layer [lrange $wrong_layer 0 4]"

# =============================================================================
# Supply layers
# =============================================================================

set supply_shapes 0
set high_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_shapes
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getRoutingLevel] > [layer_number $supply_top_layer]} {
        incr high_shapes
      }
    }
  }
}
report supply_layers [expr {$supply_shapes > 0 && $high_shapes == 0}] \
  "$supply_shapes supply shapes, $high_shapes above $supply_top_layer"

# =============================================================================
# Scan flip-flops and clock gates
# =============================================================================

set scan_flops 0
set plain_flops {}
set clock_gates 0
set unsupplied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match ICG* $master]} {
    incr clock_gates
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unsupplied [$inst getName]
    }
  }
}
report scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flip-flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"
report clock_gates [expr {$clock_gates > 0}] "$clock_gates clock gates"
report supplies [expr {[llength $unsupplied] == 0}] \
  "[llength $unsupplied] instances with an open supply pin [lrange $unsupplied 0 4]"

# =============================================================================
# Lane targets
# =============================================================================

if {$level eq "vr_lane"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set placed    [expr {$cell_area / $core_area}]
  set projected [expr {$placed * (1.0 + $::env(AREA_GROWTH))}]

  # The outline is sized for 56% at sign-off, after repair and the tree
  report utilization [expr {abs($projected - 0.56) <= 0.03}] \
    [format "placed %.1f%%, %.1f%% with the stated %.0f%% growth, target 56%%" \
      [expr {100 * $placed}] [expr {100 * $projected}] [expr {100 * $::env(AREA_GROWTH)}]]
}

# =============================================================================
# Top targets
# =============================================================================

if {$level eq "itapua_vr"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  report outline [expr {abs($aspect - 1.5) <= 0.015}] [format "die %.3f x %.3f um, aspect %.3f" \
    [um [$die dx]] [um [$die dy]] $aspect]

  # Lanes
  set lanes {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "vr_lane"} {
      lappend lanes $inst
    } elseif {[$master isBlock]} {
      lappend macros $inst
    }
  }
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong_orient {}
  set south {}
  set north {}
  foreach lane $lanes {
    set box [$lane getBBox]
    set is_north [expr {[$box yMin] > $die_middle}]
    set orient [$lane getOrient]
    if {$is_north} {
      lappend north [list [$box xMin] [$box xMax] [$box yMin]]
      if {$orient ne "MX"} {
        lappend wrong_orient "[$lane getName] $orient"
      }
    } else {
      lappend south [list [$box xMin] [$box xMax] [$box yMax]]
      if {$orient ne "R0"} {
        lappend wrong_orient "[$lane getName] $orient"
      }
    }
  }
  report lane_rows [expr {[llength $south] == 4 && [llength $north] == 4 && [llength $wrong_orient] == 0}] \
    "[llength $south] south (R0), [llength $north] north (MX), wrong [lrange $wrong_orient 0 3]"

  # Channels between neighbours in a row
  set widest 0.0
  foreach row [list $south $north] {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [um [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0} {
        set widest 1e9
      }
    }
  }
  report channels [expr {$widest > 0 && $widest <= 12.0}] [format "widest channel %.3f um, limit 12" $widest]

  # Spine between the rows
  set spine_bottom [tcl::mathfunc::max {*}[lmap lane $south {lindex $lane 2}]]
  set spine_top    [tcl::mathfunc::min {*}[lmap lane $north {lindex $lane 2}]]
  set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

  # Keep-out: a placement blockage of at least 20 x 20 um in the spine's north half
  set keepout "NULL"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box getDX]] >= 19.99 && [um [$box getDY]] >= 19.99} {
      set keepout $box
    }
  }
  if {$keepout eq "NULL"} {
    report keepout 0 "no placement blockage of 20 x 20 um"
  } else {
    set centre_x   [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
    set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set in_north   [expr {[$keepout yMin] >= $spine_middle && [$keepout yMax] <= $spine_top}]
    set off_centre [expr {abs($centre_x - $die_centre) >= 10 * $dbu}]
    report keepout [expr {$in_north && $off_centre}] [format "%.3f %.3f %.3f %.3f um, north half %d, off centre %d" \
      [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] $in_north $off_centre]

    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} {
        lappend inside [$inst getName]
      }
    }
    report keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"

    # Routing blockage below M5 covering at least 20 x 20 um of it
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set overlap_x [expr {min([$box xMax], [$keepout xMax]) - max([$box xMin], [$keepout xMin])}]
      set overlap_y [expr {min([$box yMax], [$keepout yMax]) - max([$box yMin], [$keepout yMin])}]
      if {[um $overlap_x] >= 19.99 && [um $overlap_y] >= 19.99} {
        lappend covered [$layer getName]
      }
    }
    set missing {}
    foreach name {M1 M2 M3 M4} {
      if {$name ni $covered} {
        lappend missing $name
      }
    }
    report keepout_routing [expr {[llength $missing] == 0}] "routing blockage on [lsort -unique $covered], missing [join $missing]"
  }

  # SRAMs in the spine, apart, pins facing free space
  set problems {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$macro getName] not fixed"
    }
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      lappend problems "[$macro getName] outside the spine"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps $box [$other getBBox]]} {
        lappend problems "[$macro getName] overlaps [$other getName]"
      }
    }

    # Side of the signal pins, from the placed pin shapes
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set faces  [expr {$pin_x / $pins < $centre ? "west" : "east"}]
    set front  [expr {$faces eq "west" ? [$box xMin] - 10 * $dbu : [$box xMax]}]
    set reach  [odb::Rect]
    $reach init $front [$box yMin] [expr {$front + 10 * $dbu}] [$box yMax]
    foreach other $macros {
      if {$other ne $macro && [overlaps $reach [$other getBBox]]} {
        lappend problems "[$macro getName] pins ($faces) face [$other getName]"
      }
    }
  }
  report macros [expr {[llength $macros] == 8 && [llength $problems] == 0}] \
    "[llength $macros] SRAMs, [llength $problems] problems [lrange $problems 0 4]"
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "FLOORPLAN CHECK FAIL $level: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
