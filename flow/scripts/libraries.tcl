# -----------------------------------------------------------------------------
# libraries.tcl
# Timing views of a stage
# -----------------------------------------------------------------------------

# The kit's combinational views carry timing groups on output pins, which
# OpenSTA ignores with a warning on every cell.
suppress_message STA 1212

foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
