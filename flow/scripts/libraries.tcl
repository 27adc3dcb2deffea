# -----------------------------------------------------------------------------
# libraries.tcl
# Timing views of a stage
# -----------------------------------------------------------------------------

# The kit's combinational views carry timing groups on output pins, which
# OpenSTA ignores with a warning on every cell.
suppress_message STA 1212

# Stages from the clock tree on repair both corners at once: FLOW_CORNERS
# names them (ss ff), and LIBS_SS, LIBS_FF, MACRO_LIBS_SS and MACRO_LIBS_FF
# hold each one's views. Earlier stages read the slow corner alone.
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    set key [string toupper $corner]
    foreach lib [concat $::env(LIBS_$key) $::env(MACRO_LIBS_$key)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
