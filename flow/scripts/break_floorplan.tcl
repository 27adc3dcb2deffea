# -----------------------------------------------------------------------------
# break_floorplan.tcl
# Damaged copy of a level for the floorplan check
# -----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]

# Move the first signal pin onto the wrong edge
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

set edge [expr {[$block getName] eq "vr_lane" ? "south" : "north"}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax] - $height}]
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$moved setPlacementStatus PLACED
puts "Pin [$bterm getName] moved to the $edge edge"

write_db $::env(BROKEN_DB)
