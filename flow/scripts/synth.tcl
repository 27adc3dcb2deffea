# -----------------------------------------------------------------------------
# synth.tcl
# Logic synthesis of one level
# -----------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/synth

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# =============================================================================
# Read
# =============================================================================

read_liberty -lib $::env(SYNTH_FLOP_LIB)
foreach lib [concat $::env(SYNTH_LOGIC_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}

foreach {name value} $::env(SYNTH_PARAMETERS) {
  chparam -set $name $value $design
}

hierarchy -check -top $design

foreach module $::env(BLACK_BOXES) {
  blackbox $module
}

# Assertions and prints serve simulation only
chformal -remove
delete {t:$print}

# =============================================================================
# Generic synthesis
# =============================================================================

# Adders become Kogge-Stone carry trees, and ABC waits for the cell
# libraries. The lane's placed delay is set by its carry chains and its wide
# shifter: with the kit's full-adder cells and the stock ABC script the placed
# lane missed 941 ps by 931 ps, against 17 ps with this script, for 15% more
# cell area.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v

yosys rename -wire
opt -purge

# =============================================================================
# Mapping
# =============================================================================

dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# ABC environment, a BUFx2 driving four BUFx2 inputs
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(BUFFER) 0]"
puts $constraints "set_load 3.9"
close $constraints

set liberty {}
foreach lib $::env(SYNTH_LOGIC_LIBS) {
  lappend liberty -liberty $lib
}

# Delay mapping against the period, then sizing and buffering
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -D $::env(CLOCK_PERIOD) -constr $out_dir/abc.constr {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(BUFFER)
opt_clean -purge

# =============================================================================
# Reports and netlist
# =============================================================================

tee -o $out_dir/check.txt check -assert -mapped

set stat_liberty [list -liberty $::env(SYNTH_FLOP_LIB)]
foreach lib [concat $::env(SYNTH_LOGIC_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_liberty -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$stat_liberty

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
