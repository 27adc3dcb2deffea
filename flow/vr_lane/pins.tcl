# -----------------------------------------------------------------------------
# pins.tcl
# Lane pins on the north edge, by interface
# -----------------------------------------------------------------------------

# All pins face the spine on the north edge (the north row of lanes is MX at
# the top). From west to east: broadcast, coverage, clock, reset and test in
# the middle, then the row output. Pins are on M3 tracks, six tracks apart.
set pin_layer  M3
set pin_pitch  [expr {6 * 0.036}]
set group_gap  [expr {20 * 0.036}]
set pin_length 0.288

# Port names in bit order
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

set broadcast [port_names bc_*]
set coverage  [port_names full*]
set control   [port_names {clk rst_n scan_en test_mode scan_in* scan_out* lane_index*}]
set output    [port_names out_*]

set die [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# M3 track nearest to x
proc on_track {x} {
  expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}
}

proc place_group {ports first_x} {
  upvar pin_layer layer pin_pitch pitch pin_length length die_top top
  set x $first_x
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [on_track $x] $top] \
      -pin_size [list 0.018 $length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set control_width [expr {([llength $control] - 1) * $pin_pitch}]
set control_x     [expr {$die_width / 2 - $control_width / 2}]
set coverage_x    [expr {$control_x - $group_gap - [llength $coverage] * $pin_pitch}]
set broadcast_x   [expr {$coverage_x - $group_gap - [llength $broadcast] * $pin_pitch}]
set output_x      [expr {$control_x + $control_width + $group_gap}]
set output_end    [expr {$output_x + ([llength $output] - 1) * $pin_pitch}]

if {$broadcast_x < 1.0 || $output_end > $die_width - 1.0} {
  error "pins.tcl: [llength [get_ports *]] pins do not fit on a [format %.1f $die_width] um edge"
}

place_group $broadcast $broadcast_x
place_group $coverage  $coverage_x
place_group $control   $control_x
place_group $output    $output_x

set placed [expr {[llength $broadcast] + [llength $coverage] + [llength $control] + [llength $output]}]
if {$placed != [llength [get_ports *]]} {
  error "pins.tcl: $placed of [llength [get_ports *]] ports belong to a pin group"
}
