# ----------------------------------------------------------------------------
# flat.mk   flat timing of the top with its slices
# ----------------------------------------------------------------------------

FLAT_DIR     := $(BUILD_DIR)/flat
FLAT_CORNERS := ss ff

# Each level's parasitics are those of its sign-off run, one file a corner.
FLAT_SPEFS    = $(foreach corner,$(FLAT_CORNERS),\
                  FLAT_TOP_SPEF_$(corner)=$(call signoff_spef,$(TOP_TOP),$(corner)) \
                  FLAT_SLICE_SPEF_$(corner)=$(call signoff_spef,$(SLICE_TOP),$(corner)))
FLAT_INPUTS   = $(TOP_DIR)/final.v $(SLICE_DIR)/final.v $(foreach spef,$(FLAT_SPEFS),$(lastword $(subst =, ,$(spef))))

FLAT_SESSION  = FLAT_DIR=$(FLAT_DIR) \
                FLAT_TOP=$(TOP_TOP) \
                FLAT_THREADS=$(THREADS) \
                FLAT_TOP_NETLIST=$(TOP_DIR)/final.v \
                FLAT_SLICE_NETLIST=$(SLICE_DIR)/final.v \
                $(FLAT_SPEFS) \
                laypnr -exit flow/flat_timing.tcl

FLAT_SCRIPTS    = flow/flat_timing.tcl flow/flat_interfaces.tcl checks/flat_timing.py
FLAT_INTERFACES = $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/interfaces_$(mode)_$(corner).rpt))

.PHONY: flat-timing flat-reports

# ============================================================================
# One session per corner, side by side, then the check
# ============================================================================

# Earlier reports go first, so that a session that stops leaves none behind
# and the check fails on the missing report.
define flat_sessions
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*_paths.txt $(FLAT_DIR)/interfaces.rst
	@for corner in $(FLAT_CORNERS); do \
	    ( FLAT_CORNER=$$corner $(FLAT_SESSION) > $(FLAT_DIR)/$$corner.log 2>&1 \
	      || echo "session $$corner ended with exit $$?, see $(FLAT_DIR)/$$corner.log" ) & \
	done; \
	wait
	python3 checks/flat_timing.py $(FLAT_DIR) --corners $(FLAT_CORNERS)
endef

flat-timing: SHELL := /bin/bash
flat-timing: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	$(flat_sessions)

# ============================================================================
# Interface summary for the hand-off
# ============================================================================

# The sessions rerun only when the interface reports are missing or older
# than the routed levels and the scripts.
$(FLAT_INTERFACES) &: SHELL := /bin/bash
$(FLAT_INTERFACES) &: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	$(flat_sessions)

$(FLAT_DIR)/interfaces.rst: $(FLAT_INTERFACES) checks/flat_interfaces.py
	python3 checks/flat_interfaces.py $(FLAT_DIR) --corners $(FLAT_CORNERS) --out $@

flat-reports: $(FLAT_DIR)/interfaces.rst
