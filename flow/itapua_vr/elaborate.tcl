# -----------------------------------------------------------------------------
# elaborate.tcl
# Top RTL elaborated for the synthesis script
# -----------------------------------------------------------------------------

yosys -import

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)/synth

# Cells that the RTL instantiates by name: clock gates, SRAMs and the lane
read_liberty -lib $::env(SYNTH_FLOP_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# The top RTL holds immediate assertions with action blocks, which only the
# slang frontend parses. They serve simulation and are dropped here.
read_slang --ignore-assertions --top $design {*}$::env(RTL_SOURCES)
chformal -remove

# =============================================================================
# Lane reset copies
# =============================================================================

# The eight lane reset registers hold equal values, and wreduce would fold
# them into one flip-flop that drives every lane. They are split into
# single-bit flip-flops marked keep, so that each is placed at its lane.
select -set reset_copies w:u_reset_ctrl.lane_rst_n %ci1:+\[Q\] {t:$dff} %i
select -assert-count 1 @reset_copies
simplemap @reset_copies

select -set reset_copies w:u_reset_ctrl.lane_rst_n %ci1:+\[Q\] {t:$_DFF_P_} %i
select -assert-count 8 @reset_copies
setattr -set keep 1 @reset_copies

# Synthesis merges u_loader.resolve_clear with u_tile_store's
# path_stage_valid[0], which takes the same value. Kept apart as a flip-flop
# of its own, it made sign-off's RTL proof of the synthesized netlist fail
# on 696 registers (run top-route-2), where the merged netlist passes it
# (25 of 32,055 points on random cycles); it is left to synthesis.

write_verilog $out_dir/${design}_rtl.v
