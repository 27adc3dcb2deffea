# -----------------------------------------------------------------------------
# pins.tcl
# Top pins, macros and reset synchronizer placement
# -----------------------------------------------------------------------------

# Lanes, SRAMs, the keep-out and the routing layers are set here rather than
# with the outline, because they need the tracks.
source $::env(LEVEL_DIR)/macros.tcl
source $::env(LEVEL_DIR)/keepout.tcl

# Signals route on M1 to M7, and M8 and M9 carry power only
set_routing_layers -signal M1-M7

# =============================================================================
# Pins
# =============================================================================

# The binner stream enters on the west edge and the blender stream leaves on
# the east edge, both centred on the spine, on M4 tracks three apart. Clock,
# reset and test pins sit on the south edge in the middle channel, on M3
# tracks four apart, and reach the spine through that channel.
set stream_pitch [expr {3 * 0.048}]
set test_pitch   [expr {4 * 0.036}]
set pin_length   0.288

# Port names in bit order
proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

set binner  [port_names s_axis_*]
set blender [port_names m_axis_*]
set scan_inputs  [port_names scan_in*]
set scan_outputs [port_names scan_out*]
set control [port_names {clk rst_n scan_en test_mode}]

# Nearest M3 track to x and M4 track to y
proc m3_track {x} {
  expr {0.009 + 0.036 * round(($x - 0.009) / 0.036)}
}
proc m4_track {y} {
  expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}
}

# =============================================================================
# Stream pins
# =============================================================================

proc place_column {ports x centre_y} {
  upvar stream_pitch pitch pin_length length
  set y [expr {$centre_y - ([llength $ports] - 1) * $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x [m4_track $y]] \
      -pin_size [list $length 0.024] -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
  }
}

set spine_centre [expr {$spine_bottom + $spine / 2}]
place_column $binner  0.0        $spine_centre
place_column $blender $die_width $spine_centre

# =============================================================================
# Clock, reset and test pins
# =============================================================================

# Scan inputs west of the control pins and scan outputs east of them, all
# within the middle channel
set test_ports [concat $scan_inputs $control $scan_outputs]
set channel_x0 [expr {$margin + 2 * $lane_width + $channel}]
set test_width [expr {([llength $test_ports] - 1) * $test_pitch}]
if {$test_width > $channel - 0.2} {
  error "pins.tcl: [llength $test_ports] test pins do not fit the $channel um channel"
}

set x [expr {$channel_x0 + $channel / 2 - $test_width / 2}]
foreach port $test_ports {
  place_pin -pin_name $port -layer M3 -location [list [m3_track $x] 0.0] \
    -pin_size [list 0.018 $pin_length] -force_to_die_boundary -placed_status
  set x [expr {$x + $test_pitch}]
}

set placed [expr {[llength $binner] + [llength $blender] + [llength $test_ports]}]
if {$placed != [llength [get_ports *]]} {
  error "pins.tcl: $placed of [llength [get_ports *]] ports belong to a pin group"
}

# =============================================================================
# Reset synchronizer
# =============================================================================

# rst_n has one period less the tester's 565 ps to reach the first stage of
# its synchronizer, and the wire up the channel takes about 130 ps of that.
# Both stages are fixed in the first row above the channel, so that their
# loads cannot pull them along the spine.
set sync_y     [expr {round(($spine_bottom + 2.16) * $dbu)}]
set sync_x     [expr {round(($channel_x0 + $channel / 2) * $dbu)}]
set reach      [expr {round(5.0 * $dbu)}]
set sync_row   {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] == $sync_y && [$bounds xMin] < $sync_x - $reach && [$bounds xMax] > $sync_x + $reach} {
    set sync_row $row
  }
}
if {$sync_row eq ""} {
  error "pins.tcl: no row above the middle channel for the reset synchronizer"
}

set stages [lsort [lmap inst [get_cells u_reset_sync.stage*] {get_full_name $inst}]]
if {[llength $stages] != 2} {
  error "pins.tcl: the reset synchronizer has [llength $stages] stages"
}

set site_width [[$sync_row getSite] getWidth]
set row_x0     [[$sync_row getBBox] xMin]
set x [expr {$row_x0 + $site_width * (($sync_x - $row_x0) / $site_width)}]
foreach name $stages {
  place_inst -name $name -origin [list [expr {$x / double($dbu)}] [expr {$sync_y / double($dbu)}]] \
    -orientation [$sync_row getOrient] -status FIRM
  set x [expr {$x + [[[$block findInst $name] getMaster] getWidth]}]
}
