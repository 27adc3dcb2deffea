# -----------------------------------------------------------------------------
# grt.tcl
# Channel routing blockages ahead of global routing
# -----------------------------------------------------------------------------

# The channels between the lanes have rows only at their feet, so no buffer
# can stand along a net that runs through one. The scan, test and reset
# nets and the repair buffers' nets between the south edge and the spine
# run about 121 um up the middle channel, and the global router put 90 of
# its 93 nets there on M3 (36 ohm/um, against 19 on M5 and 12.5 on M7).
# Their wire set their slew: 351 ps at SS on scan_in[8] against the limit of
# 320 on run top-route-7, and 329 ps on net15032 behind a BUFx12f at the
# channel's foot. M2 and M3 are blocked in every channel above its rows, so
# these nets take M5 and M7. The blockages reach 3 um into the lanes: with
# the channel alone blocked, the router still ran three scan inputs on M3
# along the lanes' edges, whose gcells keep some capacity.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel_layers  {M2 M3}
set channel_overlap [expr {3 * $dbu}]

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vr_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set channels 0
foreach west $lane_boxes {
  lassign $west west_x0 west_y0 west_x1 west_y1

  # Neighbour to the east in the same row
  set east_x0 ""
  foreach other $lane_boxes {
    lassign $other other_x0 other_y0
    if {$other_y0 == $west_y0 && $other_x0 > $west_x1 && ($east_x0 eq "" || $other_x0 < $east_x0)} {
      set east_x0 $other_x0
    }
  }
  if {$east_x0 eq ""} {
    continue
  }

  # The rows at a channel's ends stay open, so that their cells keep pin
  # access
  set y0 $west_y0
  set y1 $west_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_x1 || [$box xMin] >= $east_x0 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {[$box yMin] - $west_y0 < $west_y1 - [$box yMax]} {
      set y0 [expr {max($y0, [$box yMax])}]
    } else {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }

  set x0 [expr {$west_x1 - $channel_overlap}]
  set x1 [expr {$east_x0 + $channel_overlap}]
  foreach layer_name $channel_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x0 $y0 $x1 $y1
  }
  puts [format "grt.tcl: channel (%.3f, %.3f) to (%.3f, %.3f) um blocked on %s" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [join $channel_layers " and "]]
  incr channels
}
if {$channels == 0} {
  error "grt.tcl: no channels between lanes found"
}
