# ----------------------------------------------------------------------------
# correlation.mk   flow timer against sign-off, endpoint by endpoint
# ----------------------------------------------------------------------------

CORRELATION_DIR     := $(BUILD_DIR)/correlation
CORRELATION_MODES   := flow func shift
CORRELATION_SOURCES := flow signoff

# SDC of each level and mode.  The flow's own mode reads the file that the
# layout stages read.
correlation_sdc = $(if $(filter $(TOP_TOP),$(1)),$(TOP_SDC),$(if $(filter flow,$(2)),$(SLICE_SDC),constraints/$(SLICE_TOP)_$(2).sdc))

# Parasitics of one level, source and corner: the final stage's own
# extraction or the sign-off command's.
correlation_spef = $(if $(filter flow,$(2)),$(BUILD_DIR)/$(1)/final.spef,$(call signoff_spef,$(1),$(3)))

CORRELATION_REPORTS := $(foreach design,$(SLICE_TOP) $(TOP_TOP),$(foreach mode,$(CORRELATION_MODES),\
                         $(foreach source,$(CORRELATION_SOURCES),$(CORRELATION_DIR)/$(design)_$(mode)_$(source).tsv)))

.PHONY: timing-correlation

# ============================================================================
# One session for each level, mode and source of parasitics
# ============================================================================

# The slice and the top each load both corners in one session, as their
# final stages do.
define correlation_session
$(CORRELATION_DIR)/$(1)_$(2)_$(3).tsv: $(BUILD_DIR)/$(1)/final.odb $(call correlation_spef,$(1),$(3),ss) \
        $(call correlation_spef,$(1),$(3),ff) $(call correlation_sdc,$(1),$(2)) flow/timing_correlation.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	$(if $(filter $(TOP_TOP),$(1)),TOP_CORNERS="ss ff" CORRELATION_LEVEL=top,SLICE_CORNERS="ss ff" CORRELATION_LEVEL=slice) \
	CORRELATION_MODE=$(2) CORRELATION_DB=$(BUILD_DIR)/$(1)/final.odb CORRELATION_SDC=$(call correlation_sdc,$(1),$(2)) \
	CORRELATION_SPEF_SS=$(call correlation_spef,$(1),$(3),ss) CORRELATION_SPEF_FF=$(call correlation_spef,$(1),$(3),ff) \
	CORRELATION_REPORT=$$@ laypnr -exit flow/timing_correlation.tcl > $$(basename $$@).log 2>&1
endef

$(foreach design,$(SLICE_TOP) $(TOP_TOP),$(foreach mode,$(CORRELATION_MODES),$(foreach source,$(CORRELATION_SOURCES),\
  $(eval $(call correlation_session,$(design),$(mode),$(source))))))

# ============================================================================
# Comparison with the sign-off command's endpoint lists
# ============================================================================

timing-correlation: $(CORRELATION_REPORTS) checks/timing_correlation.py
	python3 checks/timing_correlation.py --flow $(CORRELATION_DIR) --signoff $(BUILD_DIR)/signoff \
	    --out $(CORRELATION_DIR)/correlation.rst
