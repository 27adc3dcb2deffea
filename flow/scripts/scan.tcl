# -----------------------------------------------------------------------------
# scan.tcl
# Swap of every flip-flop for its scan twin
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/scan

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(BUILD_DIR)/synth/$design.v
link_design $design
source $::env(SET_RC)

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Scan nets
# =============================================================================

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan.tcl: $design has no scan_en net"
}

# SI is tied low until the chains are stitched after placement
set tie_low_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie_low_cell   [odb::dbInst_create $block $tie_low_master scan_tie_low]
set scan_tie       [odb::dbNet_create $block scan_tie_low]
[$tie_low_cell findITerm [lindex $::env(TIE_LOW) 1]] connect $scan_tie

# =============================================================================
# Flip-flop swap
# =============================================================================

# DFFHQNxN becomes SDFHxN of the same drive and Vt. The instance keeps its
# name, and D, CLK and QN keep their nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan.tcl: $master_name has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie
  incr swapped
}

# The tie net is dont_touch, so repair does not buffer a constant with
# thousands of loads.
$scan_tie setDoNotTouch 1

# =============================================================================
# Check
# =============================================================================

set non_scan {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend non_scan "[$inst getName] ($master_name)"
  }
}
if {[llength $non_scan]} {
  error "scan.tcl: [llength $non_scan] flip-flops or latches without scan, such as [lrange $non_scan 0 4]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set cells [llength [$block getInsts]]
puts "Scan swap: $swapped flip-flops swapped, $scan_flops scan flip-flops, $cells cells"

write_db $out_dir/$design.odb
write_verilog $out_dir/$design.v
