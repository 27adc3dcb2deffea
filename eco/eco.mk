# -----------------------------------------------------------------------------
# eco.mk
# Patched source copy of ECO 1
# -----------------------------------------------------------------------------

# The frozen sources stay as they are, so that make still rebuilds the
# released database. ECO 1 works on a copy in build/eco1/src with every
# patch of eco/ applied in name order.
ECO1_DIR     := build/eco1
ECO1_SOURCE  := $(ECO1_DIR)/src
ECO1_FROZEN  := $(wildcard rtl/*/*.v tb/*.sv model/*.py tests/cases/* doc/*.rst)
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/applied

$(ECO1_DIR)/inputs: FORCE
	@flow/scripts/stamp.sh $@ "" $(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco.mk

# A hunk that fails, needs fuzz or lands at an offset stops the copy, since
# every patch is made against exactly the frozen files
$(ECO1_DIR)/applied: $(ECO1_DIR)/inputs
	rm -rf $(ECO1_SOURCE) $@
	mkdir -p $(ECO1_SOURCE)
	@cp --parents -p $(ECO1_FROZEN) $(ECO1_SOURCE)
	@echo "$(words $(ECO1_FROZEN)) frozen files copied to $(ECO1_SOURCE)"
	@for patch in $(ECO1_PATCHES); do \
	  log=$(ECO1_DIR)/$$(basename $$patch .patch).log; \
	  if ! patch -d $(ECO1_SOURCE) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	         --reject-file=- < $$patch > $$log 2>&1 || grep -E -q "offset|fuzz" $$log; then \
	    cat $$log; echo "eco1-sources: $$patch does not apply exactly"; exit 1; \
	  fi; \
	  echo "$$patch: $$(grep -c '^patching file' $$log) files"; \
	done
	@touch $@
