# -----------------------------------------------------------------------------
# own_checks.mk
# Project checks beyond sign-off
# -----------------------------------------------------------------------------

CHECKS_DIR ?= build/checks
PYTHON3    ?= python3

.PHONY: check-xprop check-xprop-broken check-vt check-vt-broken check-drop check-drop-broken

# =============================================================================
# Four-state simulation
# =============================================================================

check-xprop:
	checks/xcheck/run_xcheck.sh --out $(CHECKS_DIR)/xcheck

# Each damaged copy must fail on an unknown output at its own level, not on
# a setup error, so an output line and the level's failure count must appear
check-xprop-broken:
	@for level in top lane; do \
	  name=$$([ $$level = top ] && echo itapua_vr || echo vr_lane); \
	  log=$(CHECKS_DIR)/xcheck_$$level.log; \
	  mkdir -p $(CHECKS_DIR); \
	  if checks/xcheck/run_xcheck.sh --out $(CHECKS_DIR)/xcheck_$$level --damage $$level > $$log 2>&1; then \
	    echo "four-state check passed the damaged $$level"; exit 1; \
	  fi; \
	  grep -m 3 "^XCHECK cycle [0-9]*: .* = " $$log || { cat $$log; exit 1; }; \
	  grep "^XCHECK FAIL $$name: [0-9]* failures" $$log || { cat $$log; exit 1; }; \
	done
	@echo "both damaged copies failed the four-state check, as they must"

# =============================================================================
# Vt mix and leakage
# =============================================================================

# VT_STAGE=route gives the figures before leakage recovery, final after it
VT_STAGE ?= final
VT_DB    ?= $(BUILD_DIR)/$(VT_STAGE)/$(DESIGN).odb
VT_LIBS  := $(LIBS_TT) $(if $(filter itapua_vr,$(DESIGN)),$(SRAM_LIBS) $(LANE_LIB_TT))
VT_RUN    = VT_LIBS="$(VT_LIBS)" $(OPENROAD) -no_init -no_splash -exit checks/power/vt_mix.tcl

check-vt:
	@mkdir -p $(CHECKS_DIR)
	@echo "Vt mix of $(VT_DB)"
	@VT_DB=$(VT_DB) VT_REPORT=$(CHECKS_DIR)/vt_$(DESIGN)_$(VT_STAGE).txt $(VT_RUN) \
	  > $(CHECKS_DIR)/vt_$(DESIGN)_$(VT_STAGE).log 2>&1 \
	  || { tail -n 30 $(CHECKS_DIR)/vt_$(DESIGN)_$(VT_STAGE).log; exit 1; }
	@cat $(CHECKS_DIR)/vt_$(DESIGN)_$(VT_STAGE).txt

check-vt-broken:
	@mkdir -p $(CHECKS_DIR)
	@echo "Vt mix of a damaged copy of $(VT_DB)"
	@VT_DB=$(VT_DB) BROKEN_DB=$(CHECKS_DIR)/vt_$(DESIGN)_broken.odb \
	  $(OPENROAD) -no_init -no_splash -exit checks/power/break_vt.tcl > $(CHECKS_DIR)/vt_$(DESIGN)_broken.log 2>&1 \
	  || { tail -n 30 $(CHECKS_DIR)/vt_$(DESIGN)_broken.log; exit 1; }
	@tail -n 1 $(CHECKS_DIR)/vt_$(DESIGN)_broken.log
	@if VT_DB=$(CHECKS_DIR)/vt_$(DESIGN)_broken.odb VT_REPORT=$(CHECKS_DIR)/vt_$(DESIGN)_broken.txt $(VT_RUN) \
	     > /dev/null 2>&1; then \
	   echo "Vt check passed a damaged database"; exit 1; \
	 fi
	@grep "^VT FAIL $(DESIGN): SLVT" $(CHECKS_DIR)/vt_$(DESIGN)_broken.txt
	@echo "damaged database failed the Vt check, as it must"

# =============================================================================
# Static drop over both levels
# =============================================================================

DROP_TOP  ?= build/signoff/itapua_vr/report.json
DROP_LANE ?= build/signoff/vr_lane/report.json

check-drop:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON3) checks/power/drop_sum.py --top $(DROP_TOP) --lane $(DROP_LANE) --report $(CHECKS_DIR)/drop.txt

# The good pair must pass and every bad pair must fail
check-drop-broken:
	@$(PYTHON3) checks/power/drop_cases.py $(CHECKS_DIR)/drop_cases
	@$(PYTHON3) checks/power/drop_sum.py --top $(CHECKS_DIR)/drop_cases/good/itapua_vr/report.json \
	   --lane $(CHECKS_DIR)/drop_cases/good/vr_lane/report.json | tail -n 1
	@for bad in over missing error; do \
	  if $(PYTHON3) checks/power/drop_sum.py --top $(CHECKS_DIR)/drop_cases/$$bad/itapua_vr/report.json \
	       --lane $(CHECKS_DIR)/drop_cases/$$bad/vr_lane/report.json > $(CHECKS_DIR)/drop_$$bad.txt; then \
	    echo "drop check passed the $$bad case"; exit 1; \
	  fi; \
	  echo "$$bad: $$(grep '^DROP FAIL' $(CHECKS_DIR)/drop_$$bad.txt)"; \
	done
	@echo "every bad case failed the drop check, as it must"
