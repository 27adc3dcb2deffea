# -----------------------------------------------------------------------------
# outline.tcl
# Lane outline from the scan netlist's cell area
# -----------------------------------------------------------------------------

set growth      $::env(AREA_GROWTH)
set utilization $::env(UTILIZATION)
set aspect      $::env(ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

set core_area   [expr {$cell_area * (1.0 + $growth) / $utilization}]
set core_width  [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]

# The die is rounded up to 0.432 um in x and 2.16 um in y, common multiples
# of the site, the row and the M2 to M5 track pitches, so that the top can
# place copies and MX-mirrored copies on its own tracks and rows.
set die_width  [expr {0.432 * ceil(($core_width  + 2 * $margin) / 0.432)}]
set die_height [expr {2.16  * ceil(($core_height + 2 * $margin) / 2.16)}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $::env(SITE)

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "Core %.3f x %.3f um, %.1f um2, %.1f%% cells" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
  [expr {100.0 * $cell_area / $core_area}]]
puts [format "Die %.3f x %.3f um" $die_width $die_height]
