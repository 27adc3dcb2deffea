# -----------------------------------------------------------------------------
# Makefile
# Implementation flow of itapua-vr
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all

DESIGN      ?= vr_lane
NUM_THREADS ?= 8
# Detailed routing of the top runs on 12 threads, since it is most of the
# top's run time; the count is pinned and in the route stage's stamp.
ROUTE_THREADS := $(if $(filter itapua_vr,$(DESIGN)),12,$(NUM_THREADS))
BUILD_DIR   ?= build/$(DESIGN)

YOSYS    ?= yosys
OPENROAD ?= openroad
KLAYOUT  ?= klayout

include flow/asap7.mk
include flow/$(DESIGN).mk

export DESIGN NUM_THREADS BUILD_DIR
export TECH_LEF CELL_LEFS MAKE_TRACKS SET_RC SITE TAP_CELL TIE_HIGH TIE_LOW BUFFER
export LIBS_SS SYNTH_FLOP_LIB SYNTH_LOGIC_LIBS MACRO_LEFS MACRO_LIBS DONT_USE SLVT_CELLS
export CLOCK_PERIOD RTL_FILES BLACK_BOXES SYNTH_PARAMETERS
export UTILIZATION AREA_GROWTH LANE_DIE CORE_MARGIN TAP_DISTANCE
export FLOW_MODE PLACE_DENSITY
export LIBS_FF LIBS_TT MACRO_LIBS_SS MACRO_LIBS_FF
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN
export ROUTING_LAYERS ROUTING_ADJUSTMENTS FILL_CELLS

export LEVEL_DIR := flow/$(DESIGN)
export SDC_FILE  := flow/constraints/$(DESIGN).sdc

# =============================================================================
# Checkpoints
# =============================================================================

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
SCAN_DB       := $(BUILD_DIR)/scan/$(DESIGN).odb
FLOORPLAN_DB  := $(BUILD_DIR)/floorplan/$(DESIGN).odb
PDN_DB        := $(BUILD_DIR)/pdn/$(DESIGN).odb
GLOBAL_DB     := $(BUILD_DIR)/place/$(DESIGN)_global.odb
PLACE_DB      := $(BUILD_DIR)/place/$(DESIGN).odb
PLACE_IMAGE   := $(BUILD_DIR)/place/$(DESIGN).png
CI_RESULT     := $(BUILD_DIR)/ci/checks.txt
CTS_DB        := $(BUILD_DIR)/cts/$(DESIGN).odb
GRT_DB        := $(BUILD_DIR)/grt/$(DESIGN).odb
ROUTE_DB      := $(BUILD_DIR)/route/$(DESIGN).odb
ECO_DB        := $(BUILD_DIR)/eco/$(DESIGN).odb
FINAL_DB      := $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_GDS     := $(BUILD_DIR)/final/$(DESIGN).gds
FINAL_IMAGE   := $(BUILD_DIR)/final/$(DESIGN).png

.PHONY: all synth scan floorplan pdn place_global place ci-flow cts grt route eco final clean
all: final
synth: $(SYNTH_NETLIST)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place_global: $(GLOBAL_DB)
place: $(PLACE_DB) $(PLACE_IMAGE)
ci-flow: $(CI_RESULT)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_GDS) $(FINAL_IMAGE)

clean:
	rm -rf $(BUILD_DIR)

# =============================================================================
# Input stamps
# =============================================================================

# Each stage depends on a stamp that holds the hashes of its own inputs and
# the stamp of the stage before it. A stamp is rewritten only when its content
# changes, so a fresh checkout over a kept build folder reruns nothing.

LEVEL_SETTINGS := flow/asap7.mk flow/$(DESIGN).mk
OPENROAD_LIBS  := flow/scripts/libraries.tcl
KIT_SETTINGS    = $(TECH_LEF) $(CELL_LEFS) $(LIBS_SS) $(MACRO_LEFS) $(MACRO_LIBS) $(NUM_THREADS)
stamp = flow/scripts/stamp.sh $@ "$(KIT_SETTINGS) $(1)" $(2)

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/synth/inputs: FORCE
	@$(call stamp,$(RTL_FILES) $(BLACK_BOXES) $(SYNTH_PARAMETERS),flow/scripts/synth.tcl $(RTL_FILES) $(LEVEL_SETTINGS))

$(BUILD_DIR)/scan/inputs: $(BUILD_DIR)/synth/inputs FORCE
	@$(call stamp,,$< flow/scripts/scan.tcl $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/floorplan/inputs: $(BUILD_DIR)/scan/inputs FORCE
	@$(call stamp,,$< flow/scripts/floorplan.tcl $(LEVEL_DIR)/outline.tcl $(LEVEL_DIR)/pins.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/pdn/inputs: $(BUILD_DIR)/floorplan/inputs FORCE
	@$(call stamp,,$< flow/scripts/pdn.tcl $(LEVEL_DIR)/pdn.tcl $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/place/global_inputs: $(BUILD_DIR)/pdn/inputs FORCE
	@$(call stamp,,$< flow/scripts/global_place.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/place/inputs: $(BUILD_DIR)/place/global_inputs FORCE
	@$(call stamp,,$< flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/place/image_inputs: $(BUILD_DIR)/place/inputs FORCE
	@$(call stamp,,$< flow/scripts/layout_image.py)

$(BUILD_DIR)/cts/inputs: $(BUILD_DIR)/place/inputs FORCE
	@$(call stamp,$(LIBS_FF) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF),$< flow/scripts/cts.tcl $(wildcard $(LEVEL_DIR)/cts.tcl $(LEVEL_DIR)/crossing.tcl $(LEVEL_DIR)/restitch.tcl) $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/grt/inputs: $(BUILD_DIR)/cts/inputs FORCE
	@$(call stamp,,$< flow/scripts/grt.tcl flow/scripts/clock_balance.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/route/inputs: $(BUILD_DIR)/grt/inputs FORCE
	@$(call stamp,$(filter-out $(NUM_THREADS),$(ROUTE_THREADS)),$< flow/scripts/route.tcl $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

# A level that sets ECO_STAGE repairs its routed database in a stage of its
# own (flow/scripts/eco.tcl), and its final stage starts from there
FINAL_SOURCE := $(if $(ECO_STAGE),eco,route)
export FINAL_SOURCE

# Leakage recovery (flow/scripts/leakage.tcl) runs on the database that the
# final stage would read. LEAKAGE_STAGE=leakage puts it ahead of the final
# stage; both levels set it in flow/leakage.mk.
include flow/leakage.mk
LEAKAGE_SOURCE := $(FINAL_SOURCE)
ifneq ($(LEAKAGE_STAGE),)
  FINAL_SOURCE := leakage
endif
export LEAKAGE_SOURCE LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_MARGIN LEAKAGE_BATCH LEAKAGE_RESIZE LEAKAGE_KEEP_BOUNDARY

# A level with a patch hook (LEVEL_DIR/patch.tcl) gets its last fixes on the
# database that the final stage would read, in a stage of its own
# (flow/scripts/patch.tcl), then a Vt trim of hold (flow/scripts/trim.tcl),
# and the final stage reads that one
PATCH_HOOK := $(wildcard $(LEVEL_DIR)/patch.tcl)
PATCH_SOURCE := $(FINAL_SOURCE)
ifneq ($(PATCH_HOOK),)
  FINAL_SOURCE := trim
endif
export PATCH_SOURCE

$(BUILD_DIR)/eco/inputs: $(BUILD_DIR)/route/inputs FORCE
	@$(call stamp,$(RCX_RULES) $(filter-out $(NUM_THREADS),$(ROUTE_THREADS)),$< flow/scripts/eco.tcl flow/scripts/clock_balance.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

LEAKAGE_SETTINGS = $(foreach name,LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_MARGIN LEAKAGE_BATCH LEAKAGE_RESIZE LEAKAGE_KEEP_BOUNDARY,$(name)=$($(name)))
$(BUILD_DIR)/leakage/inputs: $(BUILD_DIR)/$(LEAKAGE_SOURCE)/inputs FORCE
	@$(call stamp,$(LIBS_FF) $(LIBS_TT) $(MACRO_LIBS_FF) $(MACRO_LIBS_TT) $(RCX_RULES) $(LEAKAGE_SETTINGS) $(filter-out $(NUM_THREADS),$(ROUTE_THREADS)),$< flow/scripts/leakage.tcl flow/leakage.mk $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/patch/inputs: $(BUILD_DIR)/$(PATCH_SOURCE)/inputs FORCE
	@$(call stamp,$(LIBS_FF) $(MACRO_LIBS_FF) $(RCX_RULES) $(filter-out $(NUM_THREADS),$(ROUTE_THREADS)),$< flow/scripts/patch.tcl $(PATCH_HOOK) $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/trim/inputs: $(BUILD_DIR)/patch/inputs FORCE
	@$(call stamp,$(LIBS_FF) $(MACRO_LIBS_FF) $(RCX_RULES),$< flow/scripts/trim.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/final/inputs: $(BUILD_DIR)/$(FINAL_SOURCE)/inputs FORCE
	@$(call stamp,$(CELL_GDS) $(KLAYOUT_TECH) $(GDS_FILES),$< flow/scripts/final.tcl flow/scripts/gds.py flow/scripts/layout_image.py flow/leakage.mk $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

$(BUILD_DIR)/ci/inputs: $(BUILD_DIR)/place/global_inputs FORCE
	@$(call stamp,,$< flow/scripts/ci_check.tcl $(SDC_FILE) $(OPENROAD_LIBS) $(LEVEL_SETTINGS))

# =============================================================================
# Stages
# =============================================================================

# openroad STAGE SCRIPT: run one OpenROAD script, keep its log and run time
openroad = $(OPENROAD) -no_init -no_splash -threads $(or $(3),$(NUM_THREADS)) -exit flow/scripts/$(2).tcl \
             > $(BUILD_DIR)/$(1)/$(2).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1)/$(2).log; exit 1; }
timed = /usr/bin/time -f "%e s, %M kB" -o $(BUILD_DIR)/$(1)/$(2).time

$(SYNTH_NETLIST): $(BUILD_DIR)/synth/inputs
	$(call timed,synth,synth) $(YOSYS) -q -l $(BUILD_DIR)/synth/synth.log -c flow/scripts/synth.tcl
	@grep -E "Chip area|cells$$" $(BUILD_DIR)/synth/stat.txt | head -n 2

$(SCAN_DB): $(BUILD_DIR)/scan/inputs $(SYNTH_NETLIST)
	$(call timed,scan,scan) $(call openroad,scan,scan)
	@tail -n 3 $(BUILD_DIR)/scan/scan.log

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs $(SCAN_DB)
	$(call timed,floorplan,floorplan) $(call openroad,floorplan,floorplan)
	@grep -E "^(Cell|Core|Die) " $(BUILD_DIR)/floorplan/floorplan.log

$(PDN_DB): $(BUILD_DIR)/pdn/inputs $(FLOORPLAN_DB)
	$(call timed,pdn,pdn) $(call openroad,pdn,pdn)
	@grep -E "PDN-0(001|232)|PSM" $(BUILD_DIR)/pdn/pdn.log | head -n 4

$(GLOBAL_DB): $(BUILD_DIR)/place/global_inputs $(PDN_DB)
	$(call timed,place,global_place) $(call openroad,place,global_place)

$(PLACE_DB): $(BUILD_DIR)/place/inputs $(GLOBAL_DB)
	$(call timed,place,place) $(call openroad,place,place)
	@cat $(BUILD_DIR)/place/summary.txt

$(PLACE_IMAGE): $(BUILD_DIR)/place/image_inputs $(PLACE_DB)
	$(KLAYOUT) -zz -r flow/scripts/layout_image.py \
	  -rd layout=$(BUILD_DIR)/place/$(DESIGN).def -rd image=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  > $(BUILD_DIR)/place/layout_image.log 2>&1 || { cat $(BUILD_DIR)/place/layout_image.log; exit 1; }

# From the clock tree on, the stages load both repair corners
$(CTS_DB): $(BUILD_DIR)/cts/inputs $(PLACE_DB)
	$(call timed,cts,cts) env FLOW_CORNERS="$(REPAIR_CORNERS)" $(call openroad,cts,cts)
	@grep -A2 -E "^(Before|After) repair" $(BUILD_DIR)/cts/cts.log

$(GRT_DB): $(BUILD_DIR)/grt/inputs $(CTS_DB)
	$(call timed,grt,grt) env FLOW_CORNERS="$(REPAIR_CORNERS)" $(call openroad,grt,grt)
	@grep -A3 -E "^Global route, (before|after)" $(BUILD_DIR)/grt/grt.log

$(ROUTE_DB): $(BUILD_DIR)/route/inputs $(GRT_DB)
	$(call timed,route,route) env FLOW_CORNERS="$(REPAIR_CORNERS)" $(call openroad,route,route,$(ROUTE_THREADS))
	@grep -E "DRT-0199|Number of violations" $(BUILD_DIR)/route/route.log | tail -n 2

# Repair on the extracted routed database, with the detailed router's threads
$(ECO_DB): $(BUILD_DIR)/eco/inputs $(ROUTE_DB)
	$(call timed,eco,eco) env FLOW_CORNERS="$(REPAIR_CORNERS)" RCX_RULES=$(RCX_RULES) $(call openroad,eco,eco,$(ROUTE_THREADS))
	@grep -A4 -E "^Routed, (before|after) repair" $(BUILD_DIR)/eco/eco.log

# Leakage recovery in two sessions: the moves are chosen on the extracted
# database, then applied and routed on the routed database as read
LEAKAGE_DB := $(BUILD_DIR)/leakage/$(DESIGN).odb
leakage_step = env LEAKAGE_STEP=$(1) FLOW_CORNERS="$(REPAIR_CORNERS) tt" MACRO_LIBS_TT="$(MACRO_LIBS_TT)" \
  RCX_RULES=$(RCX_RULES) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/scripts/leakage.tcl \
  > $(BUILD_DIR)/leakage/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/leakage/$(1).log; exit 1; }

.PHONY: leakage
leakage: $(LEAKAGE_DB)
$(LEAKAGE_DB): $(BUILD_DIR)/leakage/inputs $(BUILD_DIR)/$(LEAKAGE_SOURCE)/$(DESIGN).odb
	$(call timed,leakage,select) $(call leakage_step,select)
	$(call timed,leakage,apply) $(call leakage_step,apply)
	@grep -h -A5 -E "^(Before|After) leakage recovery:|^Vt mix" $(BUILD_DIR)/leakage/select.log $(BUILD_DIR)/leakage/apply.log

PATCH_DB := $(BUILD_DIR)/patch/$(DESIGN).odb
.PHONY: patch
patch: $(PATCH_DB)
$(PATCH_DB): $(BUILD_DIR)/patch/inputs $(BUILD_DIR)/$(PATCH_SOURCE)/$(DESIGN).odb
	$(call timed,patch,patch) env FLOW_CORNERS="$(REPAIR_CORNERS)" RCX_RULES=$(RCX_RULES) $(call openroad,patch,patch,$(ROUTE_THREADS))
	@grep -A4 -E "^(Before|After) the patch" $(BUILD_DIR)/patch/patch.log

# Hold misses left by the patch stage's route, mended by Vt alone
TRIM_DB := $(BUILD_DIR)/trim/$(DESIGN).odb
$(TRIM_DB): $(BUILD_DIR)/trim/inputs $(PATCH_DB)
	$(call timed,trim,select) env TRIM_STEP=select FLOW_CORNERS="$(REPAIR_CORNERS)" RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/scripts/trim.tcl \
	  > $(BUILD_DIR)/trim/select.log 2>&1 || { tail -n 30 $(BUILD_DIR)/trim/select.log; exit 1; }
	$(call timed,trim,apply) env TRIM_STEP=apply FLOW_CORNERS="$(REPAIR_CORNERS)" \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/scripts/trim.tcl \
	  > $(BUILD_DIR)/trim/apply.log 2>&1 || { tail -n 30 $(BUILD_DIR)/trim/apply.log; exit 1; }
	@grep -h -A3 -E "^(Before|After) the trim|cells changed" $(BUILD_DIR)/trim/select.log $(BUILD_DIR)/trim/apply.log

$(FINAL_DB): $(BUILD_DIR)/final/inputs $(BUILD_DIR)/$(FINAL_SOURCE)/$(DESIGN).odb
	$(call timed,final,final) env FLOW_CORNERS="$(REPAIR_CORNERS)" $(call openroad,final,final)

$(FINAL_GDS): $(BUILD_DIR)/final/inputs $(FINAL_DB)
	$(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd def=$(BUILD_DIR)/final/$(DESIGN).def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds_files="$(abspath $(GDS_FILES))" \
	  -rd tech=$(KLAYOUT_TECH) -rd out=$@ -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  > $(BUILD_DIR)/final/gds.log 2>&1 || { cat $(BUILD_DIR)/final/gds.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/final/gds.log

$(FINAL_IMAGE): $(BUILD_DIR)/final/inputs $(FINAL_DB)
	$(KLAYOUT) -zz -r flow/scripts/layout_image.py \
	  -rd layout=$(BUILD_DIR)/final/$(DESIGN).def -rd image=$@ \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  > $(BUILD_DIR)/final/layout_image.log 2>&1 || { cat $(BUILD_DIR)/final/layout_image.log; exit 1; }

# Picture of the level's final GDS down to its cells, lanes included
# (flow/scripts/gds_image.py), from the GDS as it stands; it is never
# rebuilt here
.PHONY: gds-image
gds-image:
	$(KLAYOUT) -zz -r flow/scripts/gds_image.py -rd gds=$(FINAL_GDS) -rd image=$(BUILD_DIR)/final/$(DESIGN)_gds.png \
	  -rd width=1200 > $(BUILD_DIR)/final/gds_image.log 2>&1 || { cat $(BUILD_DIR)/final/gds_image.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/final/gds_image.log

# The checks of CI run in a session for each mode, on the globally placed
# database. Both modes run before the result is judged.
$(CI_RESULT): $(BUILD_DIR)/ci/inputs $(GLOBAL_DB)
	@status=0; \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    flow/scripts/ci_check.tcl > $(BUILD_DIR)/ci/$$mode.log 2>&1 || status=1; \
	  grep -E "^CHECK|^    |^Error" $(BUILD_DIR)/ci/$$mode.log || status=1; \
	done; \
	grep -h "^CHECK" $(BUILD_DIR)/ci/func.log $(BUILD_DIR)/ci/shift.log > $@; \
	exit $$status

# =============================================================================
# Floorplan check
# =============================================================================

# check-floorplan CHECK_DB=...: the level's placed or floorplanned database
# against the floorplan and scan targets. The damaged copy must fail, so that
# a check that cannot see a fault is caught too.
CHECK_DB ?= $(PLACE_DB)
CHECK_DIR := $(BUILD_DIR)/check

# Horizontal track demand across the spine, on the placed database unless
# TRACK_DB names another
TRACK_DB ?= $(PLACE_DB)

.PHONY: track-demand
track-demand: $(TRACK_DB)
	TRACK_DB=$(TRACK_DB) TRACK_CUT_STEP=10 $(OPENROAD) -no_init -no_splash -exit flow/scripts/track_demand.tcl \
	  > $(BUILD_DIR)/track_demand.txt 2>&1 || { tail -n 20 $(BUILD_DIR)/track_demand.txt; exit 1; }
	@tail -n 1 $(BUILD_DIR)/track_demand.txt

.PHONY: check-floorplan
check-floorplan: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl \
	  | tee $(CHECK_DIR)/floorplan.txt
	CHECK_DB=$(CHECK_DB) BROKEN_DB=$(CHECK_DIR)/broken.odb \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/break_floorplan.tcl > $(CHECK_DIR)/broken.log 2>&1
	@if CHECK_DB=$(CHECK_DIR)/broken.odb $(OPENROAD) -no_init -no_splash -exit flow/scripts/check_floorplan.tcl \
	     > $(CHECK_DIR)/broken.txt 2>&1; then \
	   echo "floorplan check passed a damaged database"; exit 1; \
	 else \
	   grep "CHECK FAIL" $(CHECK_DIR)/broken.txt; echo "damaged database failed the check, as it must"; \
	 fi

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-layout
	@echo "ci: 2 passed, 0 failed"

# The ECO copy is made first, so that a patch that no longer applies to the
# frozen files fails here
ci-function:
	$(MAKE) --no-print-directory eco1-sources
	signoff run signoff/itapua_vr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_itapua_vr
	signoff run signoff/vr_lane.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_vr_lane

ci-layout:
	$(MAKE) --no-print-directory DESIGN=vr_lane BUILD_DIR=build/vr_lane place cts ci-flow check-floorplan
	$(MAKE) --no-print-directory check-scan-lane check-scan-broken SCAN_LANE_DB=build/vr_lane/place/vr_lane.odb
	signoff run signoff/vr_lane.toml --early build/vr_lane/place/vr_lane_global.odb \
	  --out build/signoff/early_vr_lane
	$(MAKE) --no-print-directory $(CI_TOP) abstract pdn
	$(MAKE) --no-print-directory $(CI_TOP) check-floorplan CHECK_DB=build/itapua_vr_ci/pdn/itapua_vr.odb
	signoff run signoff/itapua_vr.toml --early build/itapua_vr_ci/synth/itapua_vr.v \
	  --out build/signoff/early_itapua_vr

# CI does not route the lane: its top stages read the lane's views after the
# clock tree, in a build folder of their own
CI_TOP := DESIGN=itapua_vr BUILD_DIR=build/itapua_vr_ci \
  LANE_DB=build/vr_lane/cts/vr_lane.odb LANE_ABSTRACT=build/vr_lane/abstract

# =============================================================================
# Full sign-off
# =============================================================================

# Every level from the committed files to GDS, the sign-off run of each and
# the project's own checks. A failed step does not stop the next one; the
# summary lists each result, the run's wall time, and the target fails if
# any step failed. Steps whose inputs are ready run side by side, at most
# SIGNOFF_STEPS at a time: the lane's sign-off and checks run while the
# top is built, and the top's views and checks while it is signed off.
# Each step's own make runs its targets one at a time (-j1), at the flow's
# pinned thread counts. Both sign-off runs record their figures in
# runs/signoff.csv (SIGNOFF_FLAGS).
SUMMARY       := build/signoff/summary.txt
SIGNOFF_STEPS ?= 4
SIGNOFF_LANE_JOBS ?= 4
# The top's sign-off is last on the run's critical path and most of it is
# the DRC deck's windows, which run SIGNOFF_TOP_JOBS at a time (top-route-9:
# 340 windows, 21,500 s of window time, 46 min at 8)
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_FLAGS ?= --record
STEP_MAKE     := $(MAKE) -j1 --no-print-directory

# step NAME COMMAND: run one step, log it and note its result and time
step = start=$$(date +%s); \
  if $(2) > build/signoff/steps/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
  printf "%-22s %-5s %5d s  %s\n" $(1) $$result $$(( $$(date +%s) - start )) \
    "$$(grep -h -m1 '^SIGNOFF' build/signoff/steps/$(1).log)" | tee -a $(SUMMARY)

.PHONY: signoff
signoff:
	@mkdir -p build/signoff/steps && rm -f $(SUMMARY)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_STEPS) signoff-steps; \
	  printf "%-22s %-5s %5d s\n" total - $$(( $$(date +%s) - start )) | tee -a $(SUMMARY)
	@! grep -q " FAIL " $(SUMMARY)

SIGNOFF_STEP_NAMES := lane-flow lane-views lane-signoff top-flow top-signoff top-views xprop \
  scan-lane scan-top vt-lane vt-top floorplan-lane floorplan-top clock-lane clock-top drop flat-timing \
  model-arcs
.PHONY: signoff-steps $(addprefix step-,$(SIGNOFF_STEP_NAMES))
signoff-steps: $(addprefix step-,$(SIGNOFF_STEP_NAMES))

step-lane-flow:
	@$(call step,lane-flow,$(STEP_MAKE) DESIGN=vr_lane BUILD_DIR=build/vr_lane final)
# The lane's three corners are sessions of their own, so they run side by side
step-lane-views: step-lane-flow
	@$(call step,lane-views,$(MAKE) -j3 --no-print-directory DESIGN=itapua_vr BUILD_DIR=build/itapua_vr lane-views)
step-lane-signoff: step-lane-flow
	@$(call step,lane-signoff,signoff run signoff/vr_lane.toml -j $(SIGNOFF_LANE_JOBS) $(SIGNOFF_FLAGS))
step-top-flow: step-lane-views
	@$(call step,top-flow,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr abstract final)
# After the lane's run, so that the two never write runs/signoff.csv at once
step-top-signoff: step-top-flow step-lane-signoff
	@$(call step,top-signoff,signoff run signoff/itapua_vr.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS))
step-top-views: step-top-flow
	@$(call step,top-views,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr views gds-image)
step-xprop:
	@$(call step,xprop,$(STEP_MAKE) check-xprop check-xprop-broken)
step-scan-lane: step-lane-flow
	@$(call step,scan-lane,$(STEP_MAKE) check-scan-lane check-scan-broken)
# The top's shift check writes the lane's netlist again: after the lane's
step-scan-top: step-top-flow step-scan-lane
	@$(call step,scan-top,$(STEP_MAKE) check-scan-top)
step-vt-lane: step-lane-flow
	@$(call step,vt-lane,$(STEP_MAKE) DESIGN=vr_lane BUILD_DIR=build/vr_lane check-vt)
step-vt-top: step-top-flow
	@$(call step,vt-top,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr check-vt)
step-floorplan-lane: step-lane-flow
	@$(call step,floorplan-lane,$(STEP_MAKE) DESIGN=vr_lane BUILD_DIR=build/vr_lane \
	  check-floorplan CHECK_DB=build/vr_lane/final/vr_lane.odb CHECK_STAGE=final)
step-floorplan-top: step-top-flow
	@$(call step,floorplan-top,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr \
	  check-floorplan CHECK_DB=build/itapua_vr/final/itapua_vr.odb CHECK_STAGE=final)
step-clock-lane: step-lane-signoff
	@$(call step,clock-lane,$(STEP_MAKE) DESIGN=vr_lane BUILD_DIR=build/vr_lane clock-report \
	  CLOCK_DB=build/vr_lane/final/vr_lane.odb CLOCK_SPEF='build/signoff/vr_lane/parasitics/{CORNER}.spef')
step-clock-top: step-top-signoff step-clock-lane
	@$(call step,clock-top,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr clock-report \
	  CLOCK_DB=build/itapua_vr/final/itapua_vr.odb CLOCK_SPEF='build/signoff/itapua_vr/parasitics/{CORNER}.spef')
step-drop: step-lane-signoff step-top-signoff
	@$(call step,drop,$(STEP_MAKE) check-drop)
step-flat-timing: step-lane-signoff step-top-signoff
	@$(call step,flat-timing,$(STEP_MAKE) flat-timing)
step-model-arcs: step-lane-views step-top-views
	@$(call step,model-arcs,$(STEP_MAKE) DESIGN=itapua_vr BUILD_DIR=build/itapua_vr model-arcs)

# =============================================================================
# Own checks
# =============================================================================

include checks/own_checks.mk
include checks/scan/scan.mk
include checks/timing/timing.mk

include flow/views.mk
include eco/eco.mk
