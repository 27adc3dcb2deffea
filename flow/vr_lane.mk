# -----------------------------------------------------------------------------
# vr_lane.mk
# Flow settings of the lane partition
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

CLOCK_PERIOD     := 941
RTL_FILES        ?= rtl/common/vr_clock_gate.v $(sort $(wildcard rtl/lane/*.v))
BLACK_BOXES      :=
MACRO_LEFS       :=
MACRO_LIBS       :=
MACRO_LIBS_SS    :=
MACRO_LIBS_FF    :=
SYNTH_PARAMETERS ?=

# =============================================================================
# Floorplan
# =============================================================================

# The core is sized for the scan netlist's cell area plus 15% at 56%. With
# about 8,000 flip-flops, the clock tree (one BUFx4 for 20 sinks) adds about
# 1%, hold buffers (one for four flip-flops, as seen on ASAP7 with scan)
# about 3%, and setup repair about 8% for a lane that is within 20 ps at
# placement. The rest is margin.
UTILIZATION  := 0.56
AREA_GROWTH  := 0.15

# Height over width. Four lanes and three 10 um channels across, two lanes
# and the 48 um spine down, give a 3:2 die at this lane size.
ASPECT_RATIO := 1.2
CORE_MARGIN  := 1.08
TAP_DISTANCE := 25

# =============================================================================
# Placement
# =============================================================================

FLOW_MODE     := func
PLACE_DENSITY := 0.65

# =============================================================================
# Routing and layout
# =============================================================================

# The lane routes on M2 to M5; the top owns M6 and up.
ROUTING_LAYERS      := M2-M5
ROUTING_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.2 M5 0.2
GDS_FILES           := $(CELL_GDS)
GDS_ALLOW_EMPTY     :=
