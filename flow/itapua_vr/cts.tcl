# -----------------------------------------------------------------------------
# cts.tcl
# SRAM clock pins moved onto the register tree
# -----------------------------------------------------------------------------

# The tree builder puts every macro on one macro tree and balances it with
# the registers, taking each lane's insertion delay from the clock tree path
# arcs of its view, so that a lane's clk is tapped that much earlier. The
# SRAMs would be clocked well ahead of the registers around them on that
# tree, so their clock pins are lifted off the clock net here and joined to
# the nearest leaf of the register tree after the build.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}
if {[llength $sram_clock_pins] != 10} {
  error "cts.tcl: [llength $sram_clock_pins] SRAM clock pins, not 10"
}
puts "SRAM clock pins lifted: [llength $sram_clock_pins]"

# True when the buffer's input comes from the clock port through buffers
# only, not through a clock gate
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

proc cts_after {} {
  global sram_clock_pins
  set block [ord::get_db_block]

  # Leaf buffers: ungated clock buffers whose output net drives flip-flops
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set box [$inst getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "cts.tcl: no leaf buffers of the register tree"
  }

  # Each SRAM clock pin gets a buffer of its own, of the nearest leaf
  # buffer's size and fed from that buffer's input, beside the pin: hung on
  # the leaf net itself, the SRAM's pin and wire gave that leaf's registers
  # a clock slew of 213 ps and more at SS (estimated wires, trial on the
  # placed top).
  set serial 0
  foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_buffer ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set name clkbuf_sram_[incr serial]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    # At the pin; the legalization after the tree moves it off the macro
    $buffer setLocation $x [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s by %s from %s, its nearest leaf buffer %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$parent getName] [expr {$best_distance / 1000.0}]]
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Leaf buffers whose clock pins see more than 60 ps of slew at SS on the
  # estimated wires (long leaf nets, the lanes' clk pins) grow a size, twice
  # at most
  set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set grown 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set drivers {}
    set lane_clocks [get_pins -of_objects [get_cells -filter "ref_name == vr_lane" *] -filter "name == clk"]
    foreach pin [concat [all_registers -clock_pins] $lane_clocks] {
      if {[get_property $pin slew_max] > 60} {
        foreach iterm [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] 1
          }
        }
      }
    }
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      incr grown
    }
    estimate_parasitics -placement
  }
  puts "Leaf buffers grown for clock pin slew over 60 ps at SS: $grown"

  # Lane taps against the top's registers at the slow corner: the arrival at
  # each lane's clk plus its insertion delay (LANE_INSERTION, from the lane's
  # clock tree report) next to the mean arrival at the top's registers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts [format "Top registers: mean clock arrival %.1f ps" $mean]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vr_lane" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "%s: %.1f ps at the pin, lane registers at %.1f ps (%+.1f ps)" [get_full_name $pin] \
      $arrival [expr {$arrival + $::env(LANE_INSERTION)}] [expr {$arrival + $::env(LANE_INSERTION) - $mean}]]
  }
}
