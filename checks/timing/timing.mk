# -----------------------------------------------------------------------------
# timing.mk
# Flat timing and clock tree report targets
# -----------------------------------------------------------------------------

TIMING_DIR     := build/checks_timing
TIMING_SCRIPTS := checks/timing

STA   ?= sta
TCLSH ?= tclsh

# =============================================================================
# Flat timing
# =============================================================================

# flat-timing: the top and its eight lanes flat, at SS and FF, in func and
# shift, from the sign-off runs' netlists and SPEF. Exit status 1 is a
# timing or annotation miss, 2 a run that could not be made.
FLAT_TOP_DIR  ?= build/signoff/itapua_vr
FLAT_LANE_DIR ?= build/signoff/vr_lane
FLAT_DIR      ?= $(TIMING_DIR)/flat
FLAT_CORNERS  ?= SS FF
FLAT_MODES    ?= func shift

# flat_session CORNER MODE
define flat_session
	@mkdir -p $(FLAT_DIR)/$(2)/$(1)
	@echo "flat timing: $(2) $(1)"
	@FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_LANE_DIR=$(FLAT_LANE_DIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	  FLAT_OUT_DIR=$(FLAT_DIR)/$(2)/$(1) FLAT_SDC=flow/constraints/itapua_vr.sdc \
	  FLAT_LIBS="$(LIBS_$(1)) $(SRAM_LIBS)" \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit $(TIMING_SCRIPTS)/flat_timing.tcl \
	  > $(FLAT_DIR)/$(2)/$(1)/sta.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$(2)/$(1)/sta.log; exit 2; }

endef

# The sessions (one per corner and mode) run side by side, FLAT_JOBS at a
# time; the timer's results do not depend on its thread count.
FLAT_JOBS    ?= 4
FLAT_THREADS ?= 4
FLAT_RUNS     = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-run-$(mode)-$(corner)))

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_DIR)
	@$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_RUNS)
	@$(TCLSH) $(TIMING_SCRIPTS)/flat_summary.tcl $(FLAT_DIR)/summary.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)/$(corner)/result.txt))

# flat-run-MODE-CORNER: one session
flat-run-%:
	$(call flat_session,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*)))

# =============================================================================
# Flat timing on estimated parasitics
# =============================================================================

# flat-timing-estimate: both levels' databases of FLAT_STAGE, with wires
# estimated from placement, before sign-off has extracted them
FLAT_STAGE         ?= cts
FLAT_LANE_DB       ?= build/vr_lane/$(FLAT_STAGE)/vr_lane.odb
FLAT_TOP_DB        ?= build/itapua_vr/$(FLAT_STAGE)/itapua_vr.odb
FLAT_ESTIMATE_DIR  := $(TIMING_DIR)/estimate
TIMING_LANE_VIEW    = $(or $(LANE_LIB_SS),build/vr_lane/abstract/vr_lane_ss.lib)
TIMING_PLATFORM_RC  = $(PLATFORM_DIR)/setRC.tcl

# flat_export DESIGN DATABASE LIBS SET_RC
flat_export = EXPORT_DB=$(2) EXPORT_DIR=$(FLAT_ESTIMATE_DIR)/$(1) \
  EXPORT_SDC=flow/constraints/$(1).sdc EXPORT_LIBS="$(3)" SET_RC=$(4) PLATFORM_RC=$(TIMING_PLATFORM_RC) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(TIMING_SCRIPTS)/export.tcl \
  > $(FLAT_ESTIMATE_DIR)/$(1).log 2>&1 || { tail -n 5 $(FLAT_ESTIMATE_DIR)/$(1).log; exit 2; }

.PHONY: flat-timing-estimate
flat-timing-estimate:
	@rm -rf $(FLAT_ESTIMATE_DIR) && mkdir -p $(FLAT_ESTIMATE_DIR)
	@$(call flat_export,vr_lane,$(FLAT_LANE_DB),$(LIBS_SS),$(TIMING_PLATFORM_RC))
	@$(call flat_export,itapua_vr,$(FLAT_TOP_DB),$(LIBS_SS) $(SRAM_LIBS) $(TIMING_LANE_VIEW),flow/itapua_vr/rc.tcl)
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(FLAT_ESTIMATE_DIR)/itapua_vr \
	  FLAT_LANE_DIR=$(FLAT_ESTIMATE_DIR)/vr_lane FLAT_DIR=$(TIMING_DIR)/flat_estimate

# =============================================================================
# Flat timing on damaged inputs
# =============================================================================

# Two damaged copies of the lane's outputs must fail: one without its SPEF
# files (no run), and one whose SS SPEF keeps only its first 1000 nets (lane
# drivers without parasitics). Only func at SS is run on them.
FLAT_BROKEN_DIR := $(TIMING_DIR)/broken

.PHONY: flat-timing-broken
flat-timing-broken:
	@rm -rf $(FLAT_BROKEN_DIR)
	@mkdir -p $(FLAT_BROKEN_DIR)/missing/layout $(FLAT_BROKEN_DIR)/missing/parasitics \
	  $(FLAT_BROKEN_DIR)/cut/layout $(FLAT_BROKEN_DIR)/cut/parasitics
	@for copy in missing cut; do \
	   ln -s $(abspath $(FLAT_LANE_DIR))/layout/final.v $(FLAT_BROKEN_DIR)/$$copy/layout/final.v; \
	 done
	@awk '/^\*D_NET/ {nets++} nets <= 1000' $(FLAT_LANE_DIR)/parasitics/SS.spef \
	  > $(FLAT_BROKEN_DIR)/cut/parasitics/SS.spef
	@status=$$($(MAKE) --no-print-directory flat-timing FLAT_LANE_DIR=$(FLAT_BROKEN_DIR)/missing \
	   FLAT_DIR=$(FLAT_BROKEN_DIR)/missing_run FLAT_CORNERS=SS FLAT_MODES=func > $(FLAT_BROKEN_DIR)/missing.log 2>&1; echo $$?); \
	 grep -h "is missing" $(FLAT_BROKEN_DIR)/missing.log; \
	 if [ $$status -eq 0 ] || ! grep -q "SS.spef is missing" $(FLAT_BROKEN_DIR)/missing.log; then \
	   echo "flat timing did not stop on the missing lane SPEF"; exit 1; \
	 fi
	@status=$$($(MAKE) --no-print-directory flat-timing FLAT_LANE_DIR=$(FLAT_BROKEN_DIR)/cut \
	   FLAT_DIR=$(FLAT_BROKEN_DIR)/cut_run FLAT_CORNERS=SS FLAT_MODES=func > $(FLAT_BROKEN_DIR)/cut.log 2>&1; echo $$?); \
	 grep -h "lane drivers without\|FLAT TIMING" $(FLAT_BROKEN_DIR)/cut.log; \
	 if [ $$status -eq 0 ] || ! grep -q "lane drivers without parasitics" $(FLAT_BROKEN_DIR)/cut.log; then \
	   echo "flat timing passed a cut lane SPEF"; exit 1; \
	 fi
	@echo "both damaged lane copies failed flat timing, as they must"

# =============================================================================
# Clock tree report
# =============================================================================

# clock-report DESIGN=...: insertion delay and skew of the level's clock tree
# at SS, FF and TT. The top reads the lane's report, so the lane comes first.
CLOCK_DB      ?= $(BUILD_DIR)/cts/$(DESIGN).odb
CLOCK_SPEF    ?=
# A routed level reads the parasitics of each corner: {CORNER} in CLOCK_SPEF
# stands for SS, FF or TT.
CLOCK_DIR     := $(TIMING_DIR)/clock
CLOCK_CORNERS := SS FF TT

# The top reads the SRAM views and the lane's view at each corner
clock_libs = $(LIBS_$(1)) $(if $(filter itapua_vr,$(DESIGN)),$(SRAM_LIBS) $(LANE_LIB_$(1)))
clock_lane = $(if $(filter itapua_vr,$(DESIGN)),CLOCK_LANE_REPORT=$(CLOCK_DIR)/vr_lane.txt)

# clock_session CORNER DATABASE OUTPUT
define clock_session
	@CLOCK_DB=$(2) CLOCK_CORNER=$(1) CLOCK_OUT=$(3) CLOCK_SDC=$(SDC_FILE) \
	  CLOCK_LIBS="$(call clock_libs,$(1))" $(if $(CLOCK_SPEF),CLOCK_SPEF=$(subst {CORNER},$(1),$(CLOCK_SPEF))) $(clock_lane) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(TIMING_SCRIPTS)/clock_report.tcl \
	  > $(3:.txt=.log) 2>&1 || { tail -n 5 $(3:.txt=.log); exit 2; }

endef

.PHONY: clock-report
clock-report:
	@rm -rf $(CLOCK_DIR)/$(DESIGN) && mkdir -p $(CLOCK_DIR)/$(DESIGN)
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(corner),$(CLOCK_DB),$(CLOCK_DIR)/$(DESIGN)/$(corner).txt))
	@$(TCLSH) $(TIMING_SCRIPTS)/clock_table.tcl $(CLOCK_DIR)/$(DESIGN).txt \
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(DESIGN)/$(corner).txt)
	@cat $(CLOCK_DIR)/$(DESIGN).txt

# The placed database has no clock tree, and the report must refuse it
.PHONY: clock-report-broken
clock-report-broken:
	@mkdir -p $(CLOCK_DIR)/broken
	@if $(MAKE) --no-print-directory clock-report-placed > $(CLOCK_DIR)/broken/$(DESIGN).log 2>&1; then \
	   echo "clock report accepted $(PLACE_DB), which has no clock tree"; exit 1; \
	 fi
	@grep -h "no clock tree" $(CLOCK_DIR)/broken/$(DESIGN).log || \
	  { echo "clock report failed on $(PLACE_DB) for another reason"; exit 1; }
	@echo "clock report refused the placed database, as it must"

.PHONY: clock-report-placed
clock-report-placed:
	$(call clock_session,SS,$(PLACE_DB),$(CLOCK_DIR)/broken/$(DESIGN)_SS.txt)

# =============================================================================
# Hold buffers by path
# =============================================================================

# hold-chains DESIGN=itapua_vr: each chain of the top's hold buffers with the
# worst hold path through it at FF on the sign-off parasitics, classed by
# start and end, with the clock skew that the path sees
HOLD_DB   ?= build/itapua_vr/final/itapua_vr.odb
HOLD_SPEF ?= build/signoff/itapua_vr/parasitics/FF.spef
HOLD_DIR  := $(TIMING_DIR)/hold

.PHONY: hold-chains
hold-chains:
	@mkdir -p $(HOLD_DIR)
	@HOLD_DB=$(HOLD_DB) HOLD_CORNER=FF HOLD_OUT=$(HOLD_DIR)/chains.txt HOLD_SDC=flow/constraints/itapua_vr.sdc \
	  HOLD_LIBS="$(LIBS_FF) $(SRAM_LIBS) $(LANE_LIB_FF)" HOLD_SPEF=$(HOLD_SPEF) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit $(TIMING_SCRIPTS)/hold_chains.tcl \
	  > $(HOLD_DIR)/chains.log 2>&1 || { tail -n 5 $(HOLD_DIR)/chains.log; exit 2; }
	@tail -n 2 $(HOLD_DIR)/chains.log
	@sed -n '1,/^Total/p' $(HOLD_DIR)/chains.txt

# =============================================================================
# Arcs of the hand-off views
# =============================================================================

# model-arcs: a setup and a hold arc on every test and reset input of both
# levels' Liberty views at SS, TT and FF, from the lane's views and the top's
# views. A pin without a load in the level's final database is listed as
# unread. A copy of each level's SS view without one pin's hold arcs must fail.
MODEL_DIR := $(TIMING_DIR)/model_arcs

# model_arcs LEVEL DATABASE VIEWS
define model_arcs
	@PORTS_DB=$(2) PORTS_OUT=$(MODEL_DIR)/$(1)_ports.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(TIMING_SCRIPTS)/port_loads.tcl \
	  > $(MODEL_DIR)/$(1)_ports.log 2>&1 || { tail -n 5 $(MODEL_DIR)/$(1)_ports.log; exit 2; }
	$(PYTHON3) $(TIMING_SCRIPTS)/model_arcs.py --ports $(MODEL_DIR)/$(1)_ports.txt \
	  $(foreach corner,ss tt ff,$(3)/$(1)_$(corner).lib)
	@if $(PYTHON3) $(TIMING_SCRIPTS)/model_arcs.py --ports $(MODEL_DIR)/$(1)_ports.txt \
	     --damage $(MODEL_DIR)/$(1)_broken.lib $(3)/$(1)_ss.lib > $(MODEL_DIR)/$(1)_broken.txt 2>&1; then \
	   cat $(MODEL_DIR)/$(1)_broken.txt; echo "arc check passed a damaged view of $(1)"; exit 1; \
	 fi
	@grep -h "damaged copy\|missing" $(MODEL_DIR)/$(1)_broken.txt
	@echo "damaged view of $(1) failed the arc check, as it must"

endef

.PHONY: model-arcs
model-arcs:
	@rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	$(call model_arcs,vr_lane,build/vr_lane/final/vr_lane.odb,build/vr_lane/views)
	$(call model_arcs,itapua_vr,build/itapua_vr/final/itapua_vr.odb,build/itapua_vr/views)
