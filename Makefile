# ----------------------------------------------------------------------------
# Makefile   Lindyhop-ACQ build from RTL to layout
# ----------------------------------------------------------------------------

BUILD_DIR    ?= build
NUM_PHASES   ?= 32
THREADS      ?= 4

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR       ?= /tmp

.PHONY: all slice-synth slice-place FORCE
.DELETE_ON_ERROR:
all: slice-place

FORCE:

# Each stage has a stamp with the checksums of its inputs and the settings
# it is given.  The stamp is rewritten only when that content changes, so a
# stage reruns only after a real change upstream, not after a mere touch.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Slice partition
# ============================================================================

SLICE_TOP     := acq_slice
SLICE_DIR     := $(BUILD_DIR)/$(SLICE_TOP)
SLICE_RTL     := $(wildcard rtl/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_SDC     := constraints/acq_slice.sdc
SLICE_SDCS    := $(SLICE_SDC) constraints/acq_slice_common.sdc
SLICE_VT      := LVT RVT
SLICE_NETLIST := $(SLICE_DIR)/$(SLICE_TOP).v
SLICE_FLOW    := flow/slice/settings.tcl
SLICE_VIEWS   := flow/slice/libraries.tcl flow/slice/dont_use.tcl

export SLICE_TOP SLICE_SDC SLICE_VT SLICE_NETLIST
export SLICE_RESULTS := $(SLICE_DIR)

include tools/slice.mk

slice-synth: $(SLICE_NETLIST)
slice-place: $(SLICE_DIR)/detail_place.odb

# Synthesis

$(SLICE_DIR)/synth.stamp: $(SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl,NUM_PHASES=$(NUM_PHASES) VT=$(SLICE_VT))

$(SLICE_NETLIST): $(SLICE_DIR)/synth.stamp
	$(SLICE_SYNTH) > $(SLICE_DIR)/synth.log 2>&1

# Floorplan, scan and power grid

$(SLICE_DIR)/floorplan.stamp: $(SLICE_NETLIST) $(SLICE_SDCS) flow/slice/floorplan.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	$(SLICE_STAGE) flow/slice/floorplan.tcl > $(SLICE_DIR)/floorplan.log 2>&1

$(SLICE_DIR)/scan_swap.stamp: $(SLICE_DIR)/floorplan.odb flow/slice/scan_swap.tcl $(SLICE_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/scan_swap.odb: $(SLICE_DIR)/scan_swap.stamp
	$(SLICE_STAGE) flow/slice/scan_swap.tcl > $(SLICE_DIR)/scan_swap.log 2>&1

$(SLICE_DIR)/pdn.stamp: $(SLICE_DIR)/scan_swap.odb flow/slice/pdn.tcl $(SLICE_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.stamp
	$(SLICE_STAGE) flow/slice/pdn.tcl > $(SLICE_DIR)/pdn.log 2>&1

# Placement

$(SLICE_DIR)/global_place.stamp: $(SLICE_DIR)/pdn.odb $(SLICE_SDCS) flow/slice/global_place.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/global_place.odb: $(SLICE_DIR)/global_place.stamp
	$(SLICE_STAGE) flow/slice/global_place.tcl > $(SLICE_DIR)/global_place.log 2>&1

$(SLICE_DIR)/scan_stitch.stamp: $(SLICE_DIR)/global_place.odb flow/slice/scan_stitch.tcl $(SLICE_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/scan_stitch.odb: $(SLICE_DIR)/scan_stitch.stamp
	$(SLICE_STAGE) flow/slice/scan_stitch.tcl > $(SLICE_DIR)/scan_stitch.log 2>&1

$(SLICE_DIR)/detail_place.stamp: $(SLICE_DIR)/scan_stitch.odb $(SLICE_SDCS) flow/slice/detail_place.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/detail_place.odb: $(SLICE_DIR)/detail_place.stamp
	$(SLICE_STAGE) flow/slice/detail_place.tcl > $(SLICE_DIR)/detail_place.log 2>&1

# ============================================================================
# Top level
# ============================================================================

-include tools/top.mk
