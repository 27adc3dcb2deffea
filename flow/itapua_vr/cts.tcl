# -----------------------------------------------------------------------------
# cts.tcl
# SRAM clock pins moved onto the register tree
# -----------------------------------------------------------------------------

# The tree builder puts every macro on one macro tree, which clocks the SRAMs
# well ahead of the registers around them. Their clock pins are lifted off
# the clock net here and joined to the nearest leaf of the register tree
# after the build. The lanes stay on the net: their views give the tree
# builder their insertion delay (clock tree path arcs), so each lane's clk
# is tapped that much earlier.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend sram_clock_pins $iterm
      }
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
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
