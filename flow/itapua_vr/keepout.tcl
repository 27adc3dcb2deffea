# -----------------------------------------------------------------------------
# keepout.tcl
# Keep-out for the thermal diode and process monitor
# -----------------------------------------------------------------------------

# The keep-out is 20.088 x 20.250 um, whole sites and rows, against the north
# edge of the spine. It starts 4.752 um past the middle channel, east of the
# active-edge unit and over the pin-free west end of lane 6, so that every
# lane pin stays reachable from below M5.
set keepout_x0 [expr {$margin + 2 * $lane_width + 2 * $channel + 4.752}]
set keepout_x1 [expr {$keepout_x0 + 20.088}]
set keepout_y1 $spine_top
set keepout_y0 [expr {$keepout_y1 - 20.25}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set die_centre [expr {$die_width / 2}]
if {$keepout_x0 < $die_centre} {
  error "keepout.tcl: the keep-out must lie east of the centre"
}

# Lane pins within 2 um of the keep-out
set clearance [expr {round(2.0 * $dbu)}]
set box [lmap value $keepout {expr {round($value * $dbu)}}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vr_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] > [lindex $box 0] - $clearance && [$pin xMin] < [lindex $box 2] + $clearance &&
        [$pin yMax] > [lindex $box 1] - $clearance && [$pin yMin] < [lindex $box 3] + $clearance} {
      error "keepout.tcl: pin [$inst getName]/[[$iterm getMTerm] getName] lies at the keep-out"
    }
  }
}

# =============================================================================
# Placement and routing blockages
# =============================================================================

create_blockage -region $keepout

# No signal may route below M5 over the keep-out. The routing blockage
# starts one site above the row edge, so that the rails of the row beneath
# stay whole, and still covers more than 20 x 20 um.
set routing_box [lreplace $box 1 1 [expr {[lindex $box 1] + round(0.054 * $dbu)}]]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$routing_box
}

# Rows are cut around the keep-out as around a macro, because the tap cells
# do not see a placement blockage.
set rows_cut 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] >= [lindex $box 3] || [$bounds yMax] <= [lindex $box 1] ||
      [$bounds xMin] >= [lindex $box 2] || [$bounds xMax] <= [lindex $box 0]} {
    continue
  }
  set site  [$row getSite]
  set step  [$site getWidth]
  set name  [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {([lindex $box 0] - [$bounds xMin]) / $step}]
  set east_x     [expr {[$bounds xMin] + int(ceil(([lindex $box 2] - [$bounds xMin]) / double($step))) * $step}]
  set east_sites [expr {([$bounds xMax] - $east_x) / $step}]
  set west_x     [$bounds xMin]
  set y          [$bounds yMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
  incr rows_cut
}
puts [format "Keep-out %.3f %.3f %.3f %.3f um, %d rows cut" {*}$keepout $rows_cut]
