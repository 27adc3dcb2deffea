# -----------------------------------------------------------------------------
# export.tcl
# Netlist and estimated parasitics of a level's database
# -----------------------------------------------------------------------------

# The output folder has the layout of a sign-off run (layout/final.v and
# parasitics/CORNER.spef), so that flat_timing.tcl reads either one.

set db_file $::env(EXPORT_DB)
set out_dir $::env(EXPORT_DIR)

foreach required [concat $db_file $::env(EXPORT_SDC) $::env(EXPORT_LIBS)] {
  if {![file readable $required]} {
    error "export.tcl: $required is missing"
  }
}

suppress_message STA 1212
foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $db_file
source $::env(SET_RC)

# Clock nets of a built tree run on M5, as in the clock tree stage
set_wire_rc -clock -layer M5

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $::env(EXPORT_SDC)

# Taps and fillers have no signal pin and no timing view
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $masters] {
  set signals [lsearch -all -not -inline -regexp \
    [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {![llength $signals]} {
    lappend physical [$master getName]
  }
}

file mkdir $out_dir/layout $out_dir/parasitics
write_verilog -remove_cells $physical $out_dir/layout/final.v

# Estimated wires have one set of RC values, so both corners get the same file
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef

set note [open $out_dir/estimate.txt w]
puts $note "[file normalize $db_file], parasitics estimated from placement"
close $note
puts "export.tcl: [file normalize $db_file] to $out_dir"
