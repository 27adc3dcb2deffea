# -----------------------------------------------------------------------------
# itapua_vr.mk
# Flow settings of the top level
# -----------------------------------------------------------------------------

# =============================================================================
# Lane abstract
# =============================================================================

# The top is built against the hand-off views of the routed lane (one
# corner a session, extracted), which sign-off and flat timing read too.
# CI, which does not route the lane, builds the top's early stages against
# the views of the lane after its clock tree instead (LANE_DB and
# LANE_ABSTRACT on the command line): those estimate the lane's wires.
LANE_BUILD    := build/vr_lane
LANE_DB       ?= $(LANE_BUILD)/final/vr_lane.odb
LANE_ABSTRACT ?= $(LANE_BUILD)/views
LANE_VIEWS    := $(LANE_BUILD)/views

# The lane's mean clock insertion delay at SS from the routed lane on the
# sign-off parasitics (make DESIGN=vr_lane clock-report with the final
# database). The clock tree stage reports each lane's registers against
# the top's with it.
LANE_INSERTION := 238
# The same at FF, for the post-route repair stage's lane taps
LANE_INSERTION_FF := 143
export LANE_INSERTION LANE_INSERTION_FF
LANE_LEF      := $(LANE_ABSTRACT)/vr_lane.lef
LANE_LIB_SS   := $(LANE_ABSTRACT)/vr_lane_ss.lib
LANE_LIB_FF   := $(LANE_ABSTRACT)/vr_lane_ff.lib
LANE_LIB_TT   := $(LANE_ABSTRACT)/vr_lane_tt.lib

# The top's power mesh reaches M8 and M9, which need a resistance of their own
PLATFORM_RC := $(SET_RC)
SET_RC      := flow/itapua_vr/rc.tcl
export PLATFORM_RC

# =============================================================================
# Synthesis
# =============================================================================

# The lane enters as its Liberty cell, which is a black box with ports only.
# The SRAM macros are black boxes from their own Liberty views. The synthesis
# script reads the top RTL as elaborated by flow/itapua_vr/elaborate.tcl.
CLOCK_PERIOD     := 941
RTL_SOURCES      := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v))
RTL_FILES        := $(BUILD_DIR)/synth/$(DESIGN)_rtl.v
BLACK_BOXES      :=
MACRO_LEFS       := $(SRAM_LEFS) $(LANE_LEF)
MACRO_LIBS       := $(SRAM_LIBS) $(LANE_LIB_SS)
MACRO_LIBS_SS    := $(SRAM_LIBS) $(LANE_LIB_SS)
MACRO_LIBS_FF    := $(SRAM_LIBS) $(LANE_LIB_FF)
SYNTH_PARAMETERS :=

export RTL_SOURCES

# =============================================================================
# Floorplan
# =============================================================================

# The outline is derived from the lane outline in flow/itapua_vr/outline.tcl.
# UTILIZATION is the limit that outline.tcl holds the spine's cells to.
UTILIZATION  := 0.56
AREA_GROWTH  := 0.15
CORE_MARGIN  := 2.16
TAP_DISTANCE := 25

# =============================================================================
# Placement
# =============================================================================

# The spine is about half full, and at a target density of 0.60 the placer
# spread the edge setup and broadcast registers over most of its 480 um.
# 0.72 keeps them a little tighter.
FLOW_MODE     := func
PLACE_DENSITY := 0.72

# =============================================================================
# Clock tree
# =============================================================================

# The top's own clock structure (flow/itapua_vr/cts.tcl): the root buffer at
# the clk pin, the lane tree's buffers, the delay chain's cell, and the most
# registers that one clock gate may drive before it is copied
CLOCK_ROOT_BUFFER  := BUFx24_ASAP7_75t_L
CLOCK_LANE_BUFFER  := BUFx16f_ASAP7_75t_L
CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
CLOCK_GATE_FANOUT  := 200
# SRAM clock buffers moved to taps chosen by arrival after the delay chain
# (flow/itapua_vr/cts.tcl; run top-route-10 signed it off: 1,399 hold
# buffers against release-2's 2,429). 0 gives the tree of release-2.
SRAM_TAPS          := 1
export CLOCK_ROOT_BUFFER CLOCK_LANE_BUFFER CLOCK_DELAY_BUFFER CLOCK_GATE_FANOUT SRAM_TAPS

# =============================================================================
# Lane abstract rules
# =============================================================================

.PHONY: abstract
abstract: $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT)

$(LANE_DB):
	@echo "itapua_vr.mk: $@ is missing, build the lane first (make DESIGN=vr_lane)" >&2
	@exit 1

# Hand-off views of the routed lane, one corner a session
.PHONY: lane-views
lane-views:
	$(MAKE) --no-print-directory DESIGN=itapua_vr LANE_DB=$(LANE_BUILD)/final/vr_lane.odb \
	  LANE_ABSTRACT=$(LANE_VIEWS) abstract

$(LANE_ABSTRACT)/inputs: $(LANE_DB) FORCE
	@flow/scripts/stamp.sh $@ "$(LIBS_SS) $(LIBS_FF) $(LIBS_TT) $(RCX_RULES)" $(LANE_DB) \
	  flow/scripts/abstract.tcl flow/constraints/vr_lane.sdc $(PLATFORM_RC)

# abstract_view CORNER LIBS: the lane's views at one corner, one session each
abstract_view = SET_RC=$(PLATFORM_RC) RCX_RULES=$(RCX_RULES) ABSTRACT_BLOCK=vr_lane ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(2)" \
  ABSTRACT_DB=$(LANE_DB) ABSTRACT_SDC=flow/constraints/vr_lane.sdc ABSTRACT_DIR=$(LANE_ABSTRACT) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/scripts/abstract.tcl \
  > $(LANE_ABSTRACT)/$(1).log 2>&1 || { tail -n 30 $(LANE_ABSTRACT)/$(1).log; exit 1; }

# The LEF is written in the slow session. Its layers M1 to M5 are the lane's
# routing layers.
$(LANE_LEF) $(LANE_LIB_SS) &: $(LANE_ABSTRACT)/inputs
	@ABSTRACT_LEF=$(LANE_LEF) ABSTRACT_LAYERS="M1 M2 M3 M4 M5" $(call abstract_view,ss,$(LIBS_SS))
	@tail -n 1 $(LANE_ABSTRACT)/ss.log

$(LANE_LIB_FF): $(LANE_ABSTRACT)/inputs
	@$(call abstract_view,ff,$(LIBS_FF))
	@tail -n 1 $(LANE_ABSTRACT)/ff.log

# The typical view serves sign-off's power and typical-corner checks
$(LANE_LIB_TT): $(LANE_ABSTRACT)/inputs
	@$(call abstract_view,tt,$(LIBS_TT))
	@tail -n 1 $(LANE_ABSTRACT)/tt.log

# =============================================================================
# Elaboration rules
# =============================================================================

$(BUILD_DIR)/synth/rtl_inputs: $(LANE_LIB_SS) FORCE
	@flow/scripts/stamp.sh $@ "$(SYNTH_FLOP_LIB) $(MACRO_LIBS)" $(RTL_SOURCES) \
	  $(MACRO_LIBS) flow/itapua_vr/elaborate.tcl

$(RTL_FILES): $(BUILD_DIR)/synth/rtl_inputs
	$(YOSYS) -q -l $(BUILD_DIR)/synth/elaborate.log -c flow/itapua_vr/elaborate.tcl

$(BUILD_DIR)/synth/inputs: $(RTL_FILES)

# Synthesis needs only the lane's ports, but the scan stage reads the lane
# LEF into the database, so new views rerun the top from there. The stage
# follows the views' content, not their dates: a new lane database whose
# views come out the same reruns nothing at the top.
$(LANE_ABSTRACT)/content: $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT) FORCE
	@flow/scripts/stamp.sh $@ "" $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_FF) $(LANE_LIB_TT)

$(BUILD_DIR)/scan/$(DESIGN).odb: $(LANE_ABSTRACT)/content

# pins.tcl sources the macro and keep-out scripts, and every stage reads
# rc.tcl. The floorplan's own stamp lists none of them.
$(BUILD_DIR)/floorplan/level_inputs: FORCE
	@flow/scripts/stamp.sh $@ "" flow/itapua_vr/macros.tcl flow/itapua_vr/keepout.tcl flow/itapua_vr/rc.tcl

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(BUILD_DIR)/floorplan/level_inputs

# =============================================================================
# Routing and layout
# =============================================================================

# Signals on M2 to M7 over the lanes' M5; M8 and M9 carry the supply mesh.
# The SRAMs block M1 to M4 over 42 um of the spine's 90.72 um height, and the
# lanes block M1 to M5. On the first floorplan, where the SRAMs filled the
# spine's height, 0.2 held back on M6 left 11,390 overflows there; M6 and M7
# are still given in full, and M4 and M5 keep 0.1.
ROUTING_LAYERS      := M2-M7
# The tree was built with its wires estimated on M5. Free to use every
# layer, the global router put clock nets on M2 and M3 through the SRAM
# stretch, and a launching register's clock arrived 211 ps after its
# capturing register's; held to M5 to M7, the same trial lost half as much.
CLOCK_ROUTING_LAYERS := M5-M7
export CLOCK_ROUTING_LAYERS
ROUTING_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.1 M5 0.1 M6 0.0 M7 0.0
# After global routing, before repair, clock gates whose registers arrive
# over 30 ps off the ungated registers' mean move to better taps of the
# tree, and lanes that are early at both corners get clock delay
# (flow/scripts/clock_balance.tcl). On the first floorplan the global
# route's detours put the gates' registers between -86 and +55 ps of that
# mean at SS; the step stays on for any gate that the route still moves,
# and its log lists what it changed.
CLOCK_BALANCE       := 1
export CLOCK_BALANCE
# Global routing detours some nets after repair has judged them on their
# estimates (run top-route-1: 719 pins over the slew limit, setup -256 ps
# and hold -118 ps at sign-off), so the routed top is extracted and repaired
# in a stage of its own before fill.
ECO_STAGE           := eco
# Its clock steps (clock gates on earlier taps, delay ahead of early lanes,
# larger leaf buffers where clock pins' slew at SS exceeds ECO_CLOCK_SLEW)
# are off: the nets that they touch came out of the new route with long
# detours (runs/top-route-2.rst)
ECO_CLOCK           := 0
ECO_CLOCK_SLEW      := 60
export ECO_CLOCK ECO_CLOCK_SLEW
GDS_FILES           := $(CELL_GDS) $(LANE_BUILD)/final/vr_lane.gds
GDS_ALLOW_EMPTY     := fake.*

# The lane's layout is merged into the top's GDS
$(BUILD_DIR)/final/$(DESIGN).gds: $(LANE_BUILD)/final/vr_lane.gds
