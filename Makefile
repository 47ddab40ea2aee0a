# ----------------------------------------------------------------------------
# Makefile   Lindyhop-ACQ build from RTL to layout
# ----------------------------------------------------------------------------

BUILD_DIR    ?= build
NUM_PHASES   ?= 32
THREADS      ?= 4

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR       ?= /tmp
PYTHON_EXE          ?= python3
OPENROAD            ?= openroad

.PHONY: all slice-synth slice-place slice-cts slice-global-route slice-route slice-eco slice-final slice-gds slice-picture slice-views slice-views-placed FORCE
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

SLICE_LEF     := $(SLICE_DIR)/$(SLICE_TOP).lef
SLICE_LIB     := $(SLICE_DIR)/$(SLICE_TOP)_ss.lib
SLICE_LIBS    := $(foreach corner,ss tt ff,$(SLICE_DIR)/$(SLICE_TOP)_$(corner).lib)

# The views come from the final database; the top's floorplan may start
# from the placed one (slice-views-placed).
SLICE_VIEW_SOURCE ?= final

export SLICE_TOP SLICE_SDC SLICE_VT SLICE_NETLIST SLICE_LEF SLICE_LIB SLICE_VIEW_SOURCE
export SLICE_RESULTS := $(SLICE_DIR)

include tools/slice.mk

slice-synth: $(SLICE_NETLIST)
slice-place: $(SLICE_DIR)/detail_place.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-global-route: $(SLICE_DIR)/global_route.odb
slice-route: $(SLICE_DIR)/route.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-final: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/$(SLICE_TOP).gds
slice-picture: doc/images/$(SLICE_TOP).png
slice-views: $(SLICE_LEF) $(SLICE_LIBS)

slice-views-placed:
	$(MAKE) slice-views SLICE_VIEW_SOURCE=detail_place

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

# Clock tree and timing repair at the slow and fast corners

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/detail_place.odb $(SLICE_SDCS) flow/slice/cts.tcl flow/slice/timing_report.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.stamp
	SLICE_CORNERS="ss ff" $(SLICE_STAGE) flow/slice/cts.tcl > $(SLICE_DIR)/cts.log 2>&1

# Routing

$(SLICE_DIR)/global_route.stamp: $(SLICE_DIR)/cts.odb $(SLICE_SDCS) flow/slice/global_route.tcl flow/slice/timing_report.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/global_route.odb: $(SLICE_DIR)/global_route.stamp
	SLICE_CORNERS="ss ff" $(SLICE_STAGE) flow/slice/global_route.tcl > $(SLICE_DIR)/global_route.log 2>&1

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/global_route.odb $(SLICE_SDCS) flow/slice/route.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.stamp
	SLICE_CORNERS="ss ff" $(SLICE_STAGE) flow/slice/route.tcl > $(SLICE_DIR)/route.log 2>&1

# Timing repair on extracted parasitics, and its routing

$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/route.odb $(SLICE_SDCS) flow/slice/eco.tcl $(SLICE_HOOKS) $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.stamp
	SLICE_CORNERS="ss ff" $(SLICE_STAGE) flow/slice/eco.tcl > $(SLICE_DIR)/eco.log 2>&1

# Fillers, final database, netlist and parasitics

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/eco.odb $(SLICE_SDCS) flow/slice/final.tcl flow/slice/timing_report.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.stamp
	SLICE_CORNERS="ss ff" $(SLICE_STAGE) flow/slice/final.tcl > $(SLICE_DIR)/final.log 2>&1

# GDS merge and layout picture, by the open tools

# The fake SRAMs have no layout in the kit, so their cells stay empty.
SLICE_CELL_VTS := $(foreach vt,$(SLICE_VT),$(patsubst %VT,%,$(vt)))
SLICE_MERGE    := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach tag,$(SLICE_CELL_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                  $(foreach sram,fakeregfile_64x64 fakeram_256x64 fakeram_256x128,--lef $(PLATFORM_DIR)/lef/$(sram).lef) \
                  $(foreach tag,$(SLICE_CELL_VTS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
                  --allow-empty 'fake.*'

$(SLICE_DIR)/gds.stamp: $(SLICE_DIR)/final.odb flow/gds_merge.py FORCE
	$(call content_stamp,$(SLICE_DIR)/final.def flow/gds_merge.py,$(SLICE_MERGE))

$(SLICE_DIR)/$(SLICE_TOP).gds: $(SLICE_DIR)/gds.stamp
	$(PYTHON_EXE) flow/gds_merge.py --def $(SLICE_DIR)/final.def $(SLICE_MERGE) --out $(SLICE_DIR)/final.gds > $(SLICE_DIR)/gds_merge.log 2>&1
	cp $(SLICE_DIR)/final.gds $@

$(SLICE_DIR)/picture.stamp: $(SLICE_DIR)/final.odb flow/slice/picture.tcl FORCE
	$(call content_stamp,$(SLICE_DIR)/final.def flow/slice/picture.tcl)

doc/images/$(SLICE_TOP).png: $(SLICE_DIR)/picture.stamp
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=400 PICTURE_FILE=$@ $(OPENROAD) -no_init -exit flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

# Abstract and timing views, each corner in a session of its own

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_SOURCE).odb $(SLICE_SDCS) flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),SOURCE=$(SLICE_VIEW_SOURCE))

$(SLICE_LEF): $(SLICE_DIR)/views.stamp
	$(SLICE_STAGE) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract.log 2>&1

$(SLICE_DIR)/$(SLICE_TOP)_%.lib: $(SLICE_DIR)/views.stamp
	SLICE_CORNERS=$* $(SLICE_STAGE) flow/slice/timing_view.tcl > $(SLICE_DIR)/timing_view_$*.log 2>&1

# ============================================================================
# Top level
# ============================================================================

TOP_TOP       := lindyhop_acq
TOP_DIR       := $(BUILD_DIR)/$(TOP_TOP)
TOP_RTL       := $(wildcard rtl/*.sv) $(wildcard rtl/top/*.sv)
TOP_SDC       := constraints/lindyhop_acq.sdc
TOP_VT        := LVT RVT
TOP_NETLIST   := $(TOP_DIR)/$(TOP_TOP).v
TOP_FLOW      := flow/top/settings.tcl

# The slices enter as their abstract and slow-corner timing view, the
# front-end macro as its committed views.
TOP_LIBS      := views/rf_frontend_ss.lib $(SLICE_LIB)
TOP_VIEWS     := flow/top/libraries.tcl flow/top/dont_use.tcl $(TOP_LIBS)
TOP_LEFS      := views/rf_frontend.lef $(SLICE_LEF)

# From the clock tree on, the stages also time the fast corner.
TOP_FAST_LIBS := views/rf_frontend_ff.lib $(SLICE_DIR)/$(SLICE_TOP)_ff.lib
TOP_CORNERS   := ss ff
TOP_REPORT    := flow/top/timing_report.tcl

TOP_LEF       := $(TOP_DIR)/$(TOP_TOP).lef

export TOP_TOP TOP_SDC TOP_VT TOP_NETLIST
export TOP_RESULTS := $(TOP_DIR)

include tools/top.mk

.PHONY: top-synth top-place top-cts top-global-route top-route top-eco top-final top-gds top-picture top-abstract
top-synth: $(TOP_NETLIST)
top-place: $(TOP_DIR)/detail_place.odb
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/$(TOP_TOP).gds
top-picture: doc/images/$(TOP_TOP).png
top-abstract: $(TOP_LEF)

# Synthesis

$(TOP_DIR)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(TOP_LIBS) tools/synth.tcl FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_LIBS) tools/synth.tcl,VT=$(TOP_VT))

$(TOP_NETLIST): $(TOP_DIR)/synth.stamp
	$(TOP_SYNTH) > $(TOP_DIR)/synth.log 2>&1

# Floorplan, scan and power grid

$(TOP_DIR)/floorplan.stamp: $(TOP_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_VIEWS) $(TOP_LEFS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_STAGE) flow/top/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1

$(TOP_DIR)/scan_swap.stamp: $(TOP_DIR)/floorplan.odb flow/top/scan_swap.tcl $(TOP_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan_swap.odb: $(TOP_DIR)/scan_swap.stamp
	$(TOP_STAGE) flow/top/scan_swap.tcl > $(TOP_DIR)/scan_swap.log 2>&1

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/scan_swap.odb flow/top/pdn.tcl $(TOP_FLOW) $(TOP_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_STAGE) flow/top/pdn.tcl > $(TOP_DIR)/pdn.log 2>&1

# Placement

$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/pdn.odb $(TOP_SDC) flow/top/global_place.tcl $(TOP_FLOW) $(TOP_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.stamp
	$(TOP_STAGE) flow/top/global_place.tcl > $(TOP_DIR)/global_place.log 2>&1

$(TOP_DIR)/scan_stitch.stamp: $(TOP_DIR)/global_place.odb flow/top/scan_stitch.tcl $(TOP_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/scan_stitch.odb: $(TOP_DIR)/scan_stitch.stamp
	$(TOP_STAGE) flow/top/scan_stitch.tcl > $(TOP_DIR)/scan_stitch.log 2>&1

$(TOP_DIR)/detail_place.stamp: $(TOP_DIR)/scan_stitch.odb $(TOP_SDC) flow/top/detail_place.tcl $(TOP_FLOW) $(TOP_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/detail_place.odb: $(TOP_DIR)/detail_place.stamp
	$(TOP_STAGE) flow/top/detail_place.tcl > $(TOP_DIR)/detail_place.log 2>&1

# Clock trees and timing repair at the slow and fast corners

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/detail_place.odb $(TOP_SDC) flow/top/cts.tcl $(TOP_REPORT) $(TOP_HOOKS) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_FAST_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	TOP_CORNERS="$(TOP_CORNERS)" $(TOP_STAGE) flow/top/cts.tcl > $(TOP_DIR)/cts.log 2>&1

# Routing

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/cts.odb $(TOP_SDC) flow/top/global_route.tcl $(TOP_REPORT) $(TOP_HOOKS) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_FAST_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.stamp
	TOP_CORNERS="$(TOP_CORNERS)" $(TOP_STAGE) flow/top/global_route.tcl > $(TOP_DIR)/global_route.log 2>&1

$(TOP_DIR)/route.stamp: $(TOP_DIR)/global_route.odb $(TOP_SDC) flow/top/route.tcl $(TOP_HOOKS) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_FAST_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	TOP_CORNERS="$(TOP_CORNERS)" $(TOP_STAGE) flow/top/route.tcl > $(TOP_DIR)/route.log 2>&1

# Timing repair on extracted parasitics, and its routing

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb $(TOP_SDC) flow/top/eco.tcl $(TOP_HOOKS) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_FAST_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	TOP_CORNERS="$(TOP_CORNERS)" $(TOP_STAGE) flow/top/eco.tcl > $(TOP_DIR)/eco.log 2>&1

# Fillers, final database, netlist and parasitics

$(TOP_DIR)/final.stamp: $(TOP_DIR)/eco.odb $(TOP_SDC) flow/top/final.tcl $(TOP_REPORT) $(TOP_HOOKS) $(TOP_FLOW) $(TOP_VIEWS) $(TOP_FAST_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	TOP_CORNERS="$(TOP_CORNERS)" $(TOP_STAGE) flow/top/final.tcl > $(TOP_DIR)/final.log 2>&1

# GDS merge and layout picture, by the open tools

# The front-end macro is an abstract without layout, so its cell stays
# empty.  Each slice takes its own routed GDS.
TOP_CELL_VTS := $(foreach vt,$(TOP_VT),$(patsubst %VT,%,$(vt)))
TOP_MERGE    := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(TOP_CELL_VTS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                --lef views/rf_frontend.lef --lef $(SLICE_LEF) \
                $(foreach tag,$(TOP_CELL_VTS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
                --block $(SLICE_DIR)/$(SLICE_TOP).gds \
                --allow-empty 'rf_frontend'

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.odb $(SLICE_DIR)/$(SLICE_TOP).gds flow/gds_merge.py FORCE
	$(call content_stamp,$(TOP_DIR)/final.def $(SLICE_DIR)/$(SLICE_TOP).gds flow/gds_merge.py,$(TOP_MERGE))

$(TOP_DIR)/$(TOP_TOP).gds: $(TOP_DIR)/gds.stamp
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_DIR)/final.def $(TOP_MERGE) --out $(TOP_DIR)/final.gds > $(TOP_DIR)/gds_merge.log 2>&1
	cp $(TOP_DIR)/final.gds $@

$(TOP_DIR)/picture.stamp: $(TOP_DIR)/final.odb flow/top/picture.tcl FORCE
	$(call content_stamp,$(TOP_DIR)/final.def flow/top/picture.tcl)

doc/images/$(TOP_TOP).png: $(TOP_DIR)/picture.stamp
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_FILE=$@ $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Abstract for chip integration

$(TOP_DIR)/abstract.stamp: $(TOP_DIR)/final.odb flow/top/abstract.tcl $(TOP_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_LEF): $(TOP_DIR)/abstract.stamp
	$(TOP_STAGE) flow/top/abstract.tcl > $(TOP_DIR)/abstract.log 2>&1

include tools/ci.mk
include tools/checks.mk
include tools/flat.mk

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_DIR := $(BUILD_DIR)/handoff

# Each hand-off file and the build product or committed file that it
# copies.  The netlists are those that the checks write from the final
# databases, because final.v keeps every fill and tap cell, which have no
# timing or simulation view.
HANDOFF_COPIES := $(SLICE_TOP).gds=$(SLICE_DIR)/$(SLICE_TOP).gds \
                  $(SLICE_TOP).lef=$(SLICE_LEF) \
                  $(foreach lib,$(SLICE_LIBS),$(notdir $(lib))=$(lib)) \
                  $(SLICE_TOP).v=$(CHECKS_DIR)/$(SLICE_TOP)_final.v \
                  $(SLICE_TOP).spef=$(SLICE_DIR)/final.spef \
                  $(foreach sdc,$(wildcard constraints/$(SLICE_TOP)*.sdc),$(notdir $(sdc))=$(sdc)) \
                  $(TOP_TOP).gds=$(TOP_DIR)/$(TOP_TOP).gds \
                  $(TOP_TOP).lef=$(TOP_LEF) \
                  $(TOP_TOP).v=$(CHECKS_DIR)/$(TOP_TOP)_final.v \
                  $(TOP_TOP).spef=$(TOP_DIR)/final.spef \
                  $(TOP_TOP).sdc=$(TOP_SDC)

HANDOFF_FILES  := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(copy))))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST

define handoff_copy
$(HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# The checksums are in the format that sha256sum -c reads.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) FORCE
	{ echo "# MANIFEST   hand-off views of Lindyhop-ACQ"; \
	  echo "# Generated by make handoff at commit $$(git describe --always --dirty 2>/dev/null || echo unknown); do not edit"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.new
	mv $@.new $@

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_DIR   := $(BUILD_DIR)/signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_ARGS  ?=
SIGNOFF_STEPS := slice-gds slice-views top-gds slice-signoff top-signoff checks flat-timing ir-total

.PHONY: signoff slice-signoff top-signoff ir-total

# Every step runs, even after a failure, and prints its output when it
# ends.  The own checks judge the top's final database.  The summary ends
# with the count of failed steps.
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p $(SIGNOFF_DIR); \
	rm -f $(SIGNOFF_DIR)/steps.txt; \
	begin=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step CHECKS_TOP_STAGE=final > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	        verdict=passed; \
	    else \
	        verdict=FAILED; \
	    fi; \
	    echo "=== $$step $$verdict"; \
	    cat $(SIGNOFF_DIR)/$$step.log; \
	    printf '%-14s %-7s %6d s  %s\n' $$step $$verdict $$(($$(date +%s) - start)) \
	        "$$(grep -ho 'SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/$$step.log | tail -n 1)" >> $(SIGNOFF_DIR)/steps.txt; \
	done; \
	printf '%-14s %-7s %6d s\n' total "" $$(($$(date +%s) - begin)) >> $(SIGNOFF_DIR)/steps.txt; \
	passed=$$(grep -c ' passed ' $(SIGNOFF_DIR)/steps.txt); \
	failed=$$(grep -c ' FAILED ' $(SIGNOFF_DIR)/steps.txt); \
	echo "=== summary"; \
	cat $(SIGNOFF_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The configurations name the built files under build/, so a run judges
# BUILD_DIR only where build is that folder or a link to it.
signoff_reads_build = test "$$(readlink -f build)" = "$$(readlink -f $(BUILD_DIR))" \
                      || { echo "build does not lead to $(BUILD_DIR), which the sign-off configurations read"; exit 1; }

slice-signoff:
	@$(signoff_reads_build)
	signoff run signoff/$(SLICE_TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(SLICE_TOP) $(SIGNOFF_ARGS)

# The top's run reads the slice's run for its levels check.
top-signoff:
	@$(signoff_reads_build)
	signoff run signoff/$(TOP_TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP_TOP) $(SIGNOFF_ARGS)

# The slice's share and the top's share of the drop add up on each rail.
ir-total:
	python3 checks/ir_total.py --top-out $(SIGNOFF_DIR)/$(TOP_TOP) --slice-out $(SIGNOFF_DIR)/$(SLICE_TOP) \
	    --supply 0.7 --limit-pct 3.0
