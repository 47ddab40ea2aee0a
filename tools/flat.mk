# ----------------------------------------------------------------------------
# flat.mk   flat timing of the top with its slices
# ----------------------------------------------------------------------------

FLAT_DIR     := $(BUILD_DIR)/flat
FLAT_CORNERS := ss ff
FLAT_INPUTS   = $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef

FLAT_SESSION  = FLAT_DIR=$(FLAT_DIR) \
                FLAT_TOP=$(TOP_TOP) \
                FLAT_THREADS=$(THREADS) \
                FLAT_TOP_NETLIST=$(TOP_DIR)/final.v \
                FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
                FLAT_SLICE_NETLIST=$(SLICE_DIR)/final.v \
                FLAT_SLICE_SPEF=$(SLICE_DIR)/final.spef \
                laypnr -exit flow/flat_timing.tcl

.PHONY: flat-timing

# ============================================================================
# One session per corner, side by side, then the check
# ============================================================================

# Earlier reports go first, so that a session that stops leaves none behind
# and the check fails on the missing report.
flat-timing: SHELL := /bin/bash
flat-timing: $(FLAT_INPUTS) flow/flat_timing.tcl checks/flat_timing.py
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*_paths.txt
	@for corner in $(FLAT_CORNERS); do \
	    ( FLAT_CORNER=$$corner $(FLAT_SESSION) > $(FLAT_DIR)/$$corner.log 2>&1 \
	      || echo "session $$corner ended with exit $$?, see $(FLAT_DIR)/$$corner.log" ) & \
	done; \
	wait
	python3 checks/flat_timing.py $(FLAT_DIR) --corners $(FLAT_CORNERS)
