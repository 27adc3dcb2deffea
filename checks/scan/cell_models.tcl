# -----------------------------------------------------------------------------
# cell_models.tcl
# Behavioural cell models from the kit's Liberty views
# -----------------------------------------------------------------------------

yosys -import

# Without -lib, read_liberty builds each cell from its function, ff and latch
# groups. Clock gates are described by a statetable, which yosys skips, so
# they come from extra_cells.v instead.
foreach lib $::env(LIBS_TT) {
  read_liberty -ignore_miss_func $lib
}

write_verilog -noattr $::env(CELL_MODELS)
