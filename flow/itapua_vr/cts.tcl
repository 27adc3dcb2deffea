# -----------------------------------------------------------------------------
# cts.tcl
# Top clock: root, trunk, lane tree and register tree
# -----------------------------------------------------------------------------

# The top's clock is built in four parts (specification section 10): a root
# buffer at the clk pin, a trunk up the middle channel on M5 to M7 with a
# non-default rule, an H-tree of buffers along the south edge of the spine
# that taps the eight lanes, and the tree builder's register tree below the
# trunk for the top's registers and clock gates. The lanes and the SRAMs are
# lifted off the clock net before the tree builder runs, because it would
# put them on one macro tree and balance the clock gates with them. A delay
# chain ahead of the earlier of the two trees then brings each lane's
# registers level with the top's.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# New instance of master, placed at x y (dbu) on the row grid
proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $inst setPlacementStatus PLACED
  return $inst
}

# x moved clear of every SRAM (with a 3 um halo) on the line at y, to the
# nearer side
proc clear_of_macros {x y} {
  set halo 3000
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[string match fake* [[$inst getMaster] getName]] &&
        $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  set west $x
  set east $x
  for {set pass 0} {$pass < [llength $spans]} {incr pass} {
    foreach span $spans {
      lassign $span x0 x1
      if {$west > $x0 && $west < $x1} {
        set west $x0
      }
      if {$east > $x0 && $east < $x1} {
        set east $x1
      }
    }
  }
  expr {$x - $west <= $east - $x ? $west : $east}
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# =============================================================================
# Channel crossings
# =============================================================================

# The nets that climb the middle channel get strong drivers at both ends
# before the tree is built (crossing.tcl)
source [file join [file dirname [info script]] crossing.tcl]

# The scan chains are reordered by clock arrival at the end of cts_after
# (restitch.tcl)
source [file join [file dirname [info script]] restitch.tcl]

# =============================================================================
# Lifted clock pins
# =============================================================================

set sram_clock_pins {}
set lane_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[string match fake* $master_name] && $pin_name in {clk wclk rclk}} {
      $iterm disconnect
      lappend sram_clock_pins $iterm
    } elseif {$master_name eq "vr_lane" && $pin_name eq "clk"} {
      $iterm disconnect
      lappend lane_clock_pins $iterm
    }
  }
}
if {[llength $sram_clock_pins] != 10 || [llength $lane_clock_pins] != 8} {
  error "cts.tcl: [llength $sram_clock_pins] SRAM and [llength $lane_clock_pins] lane clock pins, not 10 and 8"
}
puts "Clock pins lifted: [llength $sram_clock_pins] SRAM, [llength $lane_clock_pins] lane"

# =============================================================================
# Clock gate clones
# =============================================================================

# A clock gate drives at most CLOCK_GATE_FANOUT registers. The registers of
# a larger gate are split in halves across the longer side of their
# bounding box until each part fits, and every part but the first gets a
# copy of the gate at its centre. The copies share the gate's enable and
# test enable.
set gate_fanout $::env(CLOCK_GATE_FANOUT)

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_sinks [lrange $sorted $half end] $limit]
}

set gates_before 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates_before
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $gate_fanout]
  if {[llength $groups] == 1} {
    continue
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [$gate getName]_$index
    set clone [new_cell [[$gate getMaster] getName] $name \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [new_clock_net ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }

  # The gate itself moves to the centre of the part that it keeps
  set sum_x 0
  set sum_y 0
  set kept [lindex $groups 0]
  foreach iterm $kept {
    lassign [centre [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $kept]}]
  set y [expr {$sum_y / [llength $kept]}]
  $gate setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  puts [format "%s: %d registers in %d parts" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "Clock gates: $gates_before, $clones copies added"

# =============================================================================
# After the register tree
# =============================================================================

proc cts_after {} {
  global sram_clock_pins lane_clock_pins
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # ---------------------------------------------------------------------------
  # Root buffer and trunk
  # ---------------------------------------------------------------------------

  # The port's net keeps only the root buffer, at the foot of the middle
  # channel. The trunk net from it climbs the channel to the register tree's
  # first buffer and to the lane tree's root.
  set port_net [[$block findBTerm clk] getNet]
  lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
  set core_y0 [[$block getCoreArea] yMin]

  # The tree builder's repeaters on the port's long wire go, so that the
  # trunk runs from the root buffer straight to the register tree's root
  set collapsed 1
  while {$collapsed} {
    set collapsed 0
    foreach load [$port_net getITerms] {
      set inst [$load getInst]
      if {![string match wire* [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      set collapsed 1
    }
  }
  set loads [$port_net getITerms]
  set register_loads $loads
  puts "Register tree roots: [lmap iterm $loads {[$iterm getInst] getName}]"

  set root [new_cell $::env(CLOCK_ROOT_BUFFER) clkroot $pin_x $core_y0]
  set trunk [new_clock_net clk_trunk]
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $trunk

  # ---------------------------------------------------------------------------
  # Lane tree
  # ---------------------------------------------------------------------------

  # The lanes' clk pins stand at the same place on each lane, so the pins
  # of a column (lanes n and n + 4) share one buffer, and the four column
  # buffers hang on a two-level H-tree from the middle of the die. Every
  # buffer stands on the spine's middle line, where the wires to a column's
  # south and north lane are of one length. A buffer that would fall on an
  # SRAM moves along the line to the nearer side of it.
  set spine_y0 0
  set spine_y1 [[$block getDieArea] yMax]
  set columns {}
  foreach iterm $lane_clock_pins {
    lassign [centre [$iterm getBBox]] x y
    if {[[$iterm getInst] getOrient] eq "R0"} {
      set spine_y0 [expr {max($spine_y0, $y)}]
    } else {
      set spine_y1 [expr {min($spine_y1, $y)}]
    }
    dict lappend columns $x $iterm
  }
  set tree_y [expr {($spine_y0 + $spine_y1) / 2}]
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "cts.tcl: lane clk pins in [llength $column_x] columns, not 4"
  }
  set lane_buffer $::env(CLOCK_LANE_BUFFER)
  # Each level stands midway between the buffers that it drives, as they
  # stand once clear of the SRAMs, so that the two wires of a branch are of
  # one length
  set tap_x [lmap x $column_x {clear_of_macros $x $tree_y}]
  set branch_x {}
  foreach pair [list [lrange $tap_x 0 1] [lrange $tap_x 2 3]] {
    lappend branch_x [clear_of_macros [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $tree_y]
  }
  set root_x [clear_of_macros [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}] $tree_y]

  set lane_root [new_cell $lane_buffer clkbuf_lane_root $root_x $tree_y]
  [$lane_root findITerm A] connect $trunk
  set lane_root_net [new_clock_net clk_lane_root]
  [$lane_root findITerm Y] connect $lane_root_net
  set tree_nets [list $trunk $lane_root_net]
  foreach side {west east} x $branch_x first {0 2} {
    set branch [new_cell $lane_buffer clkbuf_lane_$side $x $tree_y]
    [$branch findITerm A] connect $lane_root_net
    set branch_net [new_clock_net clk_lane_$side]
    [$branch findITerm Y] connect $branch_net
    lappend tree_nets $branch_net
    foreach column [list $first [expr {$first + 1}]] {
      set tap [new_cell $lane_buffer clkbuf_lane_column$column [lindex $tap_x $column] $tree_y]
      [$tap findITerm A] connect $branch_net
      set tap_net [new_clock_net clk_lane_column$column]
      [$tap findITerm Y] connect $tap_net
      foreach iterm [dict get $columns [lindex $column_x $column]] {
        $iterm connect $tap_net
      }
    }
  }

  # Double width and spacing on the trunk and the H-tree's long nets, with
  # the width on M6 and M7 only, since M5 allows rectangles only
  create_ndr -name clock_trunk \
    -width   {M6 0.064 M7 0.064} \
    -spacing {M5 0.048 M6 0.064 M7 0.064}
  foreach net $tree_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }

  # ---------------------------------------------------------------------------
  # SRAM clock pins
  # ---------------------------------------------------------------------------

  # Each SRAM clock pin gets a buffer of its own, of the nearest leaf
  # buffer's size and fed from that buffer's input, beside the pin: hung on
  # the leaf net itself, the SRAM's pin and wire gave that leaf's registers
  # a clock slew of 213 ps and more at SS (estimated wires, trial on the
  # placed top).
  # Only leaves of the ungated tree serve: the SRAMs are clocked by clk
  # itself, and a leaf behind a clock gate would gate them (run top-route-4
  # hung the output buffer's high SRAM on a copy of the output stage's gate,
  # which the gate-level simulation and the equivalence check caught)
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match clkbuf_lane* [$inst getName]] ||
        ![ungated $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list {*}[centre [$inst getBBox]] $inst]
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "cts.tcl: no leaf buffers of the register tree"
  }
  set serial 0
  foreach iterm $sram_clock_pins {
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_buffer
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_buffer
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set name clkbuf_sram_[incr serial]
    # At the pin; the legalization after the tree moves it off the macro
    set buffer [new_cell [[$best getMaster] getName] $name $x $y]
    [$buffer findITerm A] connect $parent
    set net [new_clock_net ${name}_net]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s by %s from %s, its nearest leaf buffer %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$parent getName] [expr {$best_distance / double($dbu)}]]
  }

  # Long wires of the new nets get their repeaters now, ahead of the delay
  # chain, which must see every buffer of both trees
  repair_clock_nets
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # ---------------------------------------------------------------------------
  # Leaf buffers
  # ---------------------------------------------------------------------------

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
        set iterm [driver_of [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        if {$iterm ne ""} {
          dict set drivers [[$iterm getInst] getName] 1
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

  # ---------------------------------------------------------------------------
  # Lanes against the top's registers
  # ---------------------------------------------------------------------------

  # A lane's registers arrive at its clk pin's arrival plus the lane's own
  # insertion delay (LANE_INSERTION at SS, LANE_INSERTION_FF at FF). The
  # mean offset of the eight lanes from the top registers' mean is taken
  # out by a chain of delay buffers ahead of the earlier tree, the count
  # chosen for the smaller of the two corners' offsets.
  # The new buffers and gate copies stand where they belong, often on used
  # sites; the offsets are judged once the legalizer has given them rows,
  # since its moves can add long wires
  detailed_placement
  estimate_parasitics -placement
  set offsets [lane_offsets]
  lassign $offsets late_offset early_offset
  puts [format "Lanes against the top's registers before the delay chain: %+.1f ps SS, %+.1f ps FF" \
    $late_offset $early_offset]
  if {$late_offset < 0} {
    set loads [list [$lane_root findITerm A]]
    set chain_side lanes
  } else {
    set loads $register_loads
    set chain_side registers
  }
  set best_cost [expr {max(abs($late_offset), abs($early_offset))}]
  set count 0
  while {$count < 16} {
    set added [delay_ahead_of $loads clkdelay_$count]
    detailed_placement
    estimate_parasitics -placement
    lassign [lane_offsets] late_now early_now
    set cost [expr {max(abs($late_now), abs($early_now))}]
    puts [format "Delay chain of %d: lanes %+.1f ps SS, %+.1f ps FF" [expr {$count + 1}] $late_now $early_now]
    if {$cost >= $best_cost} {
      # The last buffer made it worse: take it out again
      lassign $added buffer net out
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      detailed_placement
      estimate_parasitics -placement
      break
    }
    set best_cost $cost
    incr count
  }
  lassign [lane_offsets 1] late_offset early_offset
  puts [format "Delay chain: %d %s ahead of the %s; lanes now %+.1f ps SS, %+.1f ps FF" \
    $count $::env(CLOCK_DELAY_BUFFER) $chain_side $late_offset $early_offset]

  # ---------------------------------------------------------------------------
  # SRAM taps
  # ---------------------------------------------------------------------------

  # Each SRAM clock buffer hangs where the nearest leaf buffer's input
  # comes from, which for the output buffer's pair is a repeater net of the
  # register tree (top-route-9: its SRAM pins 73 to 77 ps after the top's
  # registers' mean at FF, and register-to-SRAM paths then carry 1,139 hold
  # buffers). Once the delay chain is in, each SRAM buffer moves to the
  # ungated clock net within reach that brings its SRAM pin closest to the
  # registers' mean at both corners. The step runs where SRAM_TAPS is 1
  # (trial top-cts-2, signed off as run top-route-10).
  if {$::env(SRAM_TAPS)} {
    sram_taps
    detailed_placement
    estimate_parasitics -placement
  }

  # ---------------------------------------------------------------------------
  # Scan chains
  # ---------------------------------------------------------------------------

  # With every clock buffer in place, the chains are reordered by clock
  # arrival; the chain file of the clock tree stage records the new order
  restitch::run $::env(BUILD_DIR)/place/scan_chains.txt $::env(BUILD_DIR)/cts/scan_chains.txt
}

# One delay buffer between the loads and their net, at the loads' centre;
# returns the buffer, the net and the buffer's own net
proc delay_ahead_of {loads name} {
  set net [[lindex $loads 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_cell $::env(CLOCK_DELAY_BUFFER) $name \
    [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  [$buffer findITerm A] connect $net
  set out [new_clock_net ${name}_net]
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  list $buffer $net $out
}

# Clock pins of the top's flip-flops
proc top_register_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name =~ *DF*" *] -filter "name == CLK"
}

# Mean offset of the lanes' registers from the top's registers, at SS and
# FF, in ps; with report set, each lane is printed too
proc lane_offsets {{report 0}} {
  set late_sum 0.0
  set early_sum 0.0
  set count 0
  foreach pin [top_register_clock_pins] {
    set late_sum  [expr {$late_sum  + [get_property $pin arrival_max_rise]}]
    set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  set late_mean  [expr {$late_sum / $count}]
  set early_mean [expr {$early_sum / $count}]
  set late_offsets {}
  set early_offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vr_lane" *] -filter "name == clk"] {
    set late  [expr {[get_property $pin arrival_max_rise] + $::env(LANE_INSERTION)    - $late_mean}]
    set early [expr {[get_property $pin arrival_min_rise] + $::env(LANE_INSERTION_FF) - $early_mean}]
    lappend late_offsets $late
    lappend early_offsets $early
    if {$report} {
      puts [format "%s: lane registers %+.1f ps SS, %+.1f ps FF against the top's (%.1f, %.1f ps)" \
        [get_full_name $pin] $late $early $late_mean $early_mean]
    }
  }
  list [expr {[tcl::mathop::+ {*}$late_offsets] / [llength $late_offsets]}] \
       [expr {[tcl::mathop::+ {*}$early_offsets] / [llength $early_offsets]}]
}

# Mean clock arrival of the top's registers at SS (late) and FF (early)
proc register_means {} {
  set late_sum 0.0
  set early_sum 0.0
  set count 0
  foreach pin [top_register_clock_pins] {
    set late_sum  [expr {$late_sum  + [get_property $pin arrival_max_rise]}]
    set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  list [expr {$late_sum / $count}] [expr {$early_sum / $count}]
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each SRAM clock buffer onto the ungated clock net, within 80 um, whose
# arrival brings its SRAM pin closest to the registers' mean at both
# corners; a net's wire to the buffer is counted at 0.5 ps/um
proc sram_taps {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach 80.0
  set wire_delay 0.5
  set tolerance 10.0
  lassign [register_means] late_mean early_mean

  set taps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match clkbuf_sram_* [$inst getName]] ||
        [string match clkbuf_lane* [$inst getName]] || ![ungated $inst]} {
      continue
    }
    set y [$inst findITerm Y]
    set net [$y getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [centre [$inst getBBox]] x y_pos
    set pin [sta_pin $y]
    lappend taps [list $net [expr {$x / double($dbu)}] [expr {$y_pos / double($dbu)}] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set a [$inst findITerm A]
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set sink $iterm
      }
    }
    set a_late  [get_property [sta_pin $a] arrival_max_rise]
    set a_early [get_property [sta_pin $a] arrival_min_rise]
    set late_off  [expr {[get_property [sta_pin $sink] arrival_max_rise] - $late_mean}]
    set early_off [expr {[get_property [sta_pin $sink] arrival_min_rise] - $early_mean}]
    set cost [expr {max(abs($late_off), abs($early_off))}]
    puts [format "SRAM tap: %s/%s %+.1f ps SS, %+.1f ps FF against the registers' mean" \
      [[$sink getInst] getName] [[$sink getMTerm] getName] $late_off $early_off]
    if {$cost <= $tolerance} {
      continue
    }
    lassign [centre [$inst getBBox]] bx by
    set bx [expr {$bx / double($dbu)}]
    set by [expr {$by / double($dbu)}]
    set old_net [$a getNet]
    set best ""
    set best_cost [expr {$cost - $tolerance / 2.0}]
    foreach tap $taps {
      lassign $tap net tx ty tap_late tap_early
      set distance [expr {abs($tx - $bx) + abs($ty - $by)}]
      if {$net eq $old_net || $distance > $reach} {
        continue
      }
      set shift_late  [expr {$tap_late  + $wire_delay * $distance - $a_late}]
      set shift_early [expr {$tap_early + $wire_delay * $distance - $a_early}]
      set tap_cost [expr {max(abs($late_off + $shift_late), abs($early_off + $shift_early))}]
      if {$tap_cost < $best_cost} {
        set best $net
        set best_cost $tap_cost
      }
    }
    if {$best eq ""} {
      puts "SRAM tap:   no better net within $reach um"
      continue
    }
    $a disconnect
    $a connect $best
    incr moved
    puts [format "SRAM tap:   %s from %s to %s, expected within %.1f ps" [$inst getName] \
      [$old_net getName] [$best getName] $best_cost]
  }
  # The timer's parasitics are estimated again over the new connections
  # before the moved buffers' long wires get their repeaters
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  lassign [register_means] late_mean early_mean
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        puts [format "SRAM tap: %s/%s now %+.1f ps SS, %+.1f ps FF" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] \
          [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $late_mean}] \
          [expr {[get_property [sta_pin $iterm] arrival_min_rise] - $early_mean}]]
      }
    }
  }
  puts "SRAM tap: $moved SRAM clock buffers moved"
}
