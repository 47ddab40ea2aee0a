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

.PHONY: all slice-synth slice-place slice-cts slice-global-route slice-route slice-eco slice-final slice-gds slice-picture slice-clock-picture slice-views slice-views-placed FORCE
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
SLICE_SHIFT_SDC := constraints/acq_slice_shift.sdc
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

export SLICE_TOP SLICE_SDC SLICE_SHIFT_SDC SLICE_VT SLICE_NETLIST SLICE_LEF SLICE_LIB SLICE_VIEW_SOURCE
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
slice-clock-picture: doc/images/$(SLICE_TOP)_clock_tree.png
slice-views: $(SLICE_LEF) $(SLICE_LIBS)

slice-views-placed:
	$(MAKE) slice-views SLICE_VIEW_SOURCE=detail_place

# Synthesis

$(SLICE_DIR)/synth.stamp: $(SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDCS) tools/synth.tcl,NUM_PHASES=$(NUM_PHASES) VT=$(SLICE_VT))

$(SLICE_NETLIST): $(SLICE_DIR)/synth.stamp
	$(SLICE_SYNTH) > $(SLICE_DIR)/synth.log 2>&1

# Floorplan, scan and power grid

$(SLICE_DIR)/floorplan.stamp: $(SLICE_NETLIST) $(SLICE_SDCS) flow/slice/floorplan.tcl flow/pins.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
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

$(SLICE_DIR)/spares.stamp: $(SLICE_DIR)/scan_stitch.odb flow/slice/spares.tcl flow/spare_groups.tcl $(SLICE_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SLICE_DIR)/spares.odb: $(SLICE_DIR)/spares.stamp
	$(SLICE_STAGE) flow/slice/spares.tcl > $(SLICE_DIR)/spares.log 2>&1

$(SLICE_DIR)/detail_place.stamp: $(SLICE_DIR)/spares.odb $(SLICE_SDCS) flow/slice/detail_place.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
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

$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/route.odb $(SLICE_SDCS) $(SLICE_SHIFT_SDC) flow/slice/eco.tcl $(SLICE_HOOKS) $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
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
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=400 PICTURE_FILE=$@ $(OPENROAD) -no_init -gui -exit flow/slice/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

$(SLICE_DIR)/clock_picture.stamp: $(SLICE_DIR)/final.odb flow/slice/clock_picture.tcl FORCE
	$(call content_stamp,$(SLICE_DIR)/final.def flow/slice/clock_picture.tcl)

# Highlights exist only in the GUI, which runs offscreen.
doc/images/$(SLICE_TOP)_clock_tree.png: $(SLICE_DIR)/clock_picture.stamp
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=900 PICTURE_FILE=$@ $(OPENROAD) -no_init -gui -exit flow/slice/clock_picture.tcl > $(SLICE_DIR)/clock_picture.log 2>&1

# Abstract and timing views, each corner in a session of its own

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_SOURCE).odb $(SLICE_SDCS) flow/slice/abstract.tcl flow/slice/timing_view.tcl $(SLICE_FLOW) $(SLICE_VIEWS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),SOURCE=$(SLICE_VIEW_SOURCE))

$(SLICE_LEF): $(SLICE_DIR)/views.stamp
	$(SLICE_STAGE) flow/slice/abstract.tcl > $(SLICE_DIR)/abstract.log 2>&1

$(SLICE_DIR)/$(SLICE_TOP)_%.lib: $(SLICE_DIR)/views.stamp
	SLICE_CORNERS=$* $(SLICE_STAGE) flow/slice/timing_view.tcl > $(SLICE_DIR)/timing_view_$*.log 2>&1

# SRAM read, write and clock-gate enable slacks of the final slice, setup at
# SS and hold at FF, each corner in a session of its own

.PHONY: slice-sram-paths
slice-sram-paths: $(SLICE_DIR)/sram_paths_ss.rpt $(SLICE_DIR)/sram_paths_ff.rpt

$(SLICE_DIR)/sram_paths_%.rpt: $(SLICE_DIR)/final.odb flow/slice/sram_paths.tcl constraints/acq_slice_func.sdc $(SLICE_SDCS) $(SLICE_FLOW)
	SLICE_CORNERS=$* SLICE_FUNC_SDC=constraints/acq_slice_func.sdc SRAM_PATHS_REPORT=$@ \
	    $(SLICE_STAGE) flow/slice/sram_paths.tcl > $(SLICE_DIR)/sram_paths_$*.log 2>&1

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

$(TOP_DIR)/floorplan.stamp: $(TOP_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl flow/pins.tcl $(TOP_FLOW) $(TOP_VIEWS) $(TOP_LEFS) FORCE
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

$(TOP_DIR)/spares.stamp: $(TOP_DIR)/scan_stitch.odb flow/top/spares.tcl flow/spare_groups.tcl $(TOP_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/spares.odb: $(TOP_DIR)/spares.stamp
	$(TOP_STAGE) flow/top/spares.tcl > $(TOP_DIR)/spares.log 2>&1

$(TOP_DIR)/detail_place.stamp: $(TOP_DIR)/spares.odb $(TOP_SDC) flow/top/detail_place.tcl $(TOP_FLOW) $(TOP_VIEWS) FORCE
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
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=800 PICTURE_FILE=$@ $(OPENROAD) -no_init -gui -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# Picture of the assembled block from its merged GDS.  M2 and M3 show the
# logic, the SRAMs stand out as empty, and the cell frames mark the slices.
TOP_GDS_PICTURE := doc/images/$(TOP_TOP)_assembled.png

$(TOP_DIR)/gds_picture.stamp: $(TOP_DIR)/$(TOP_TOP).gds flow/gds_picture.py FORCE
	$(call content_stamp,$(TOP_DIR)/$(TOP_TOP).gds flow/gds_picture.py)

$(TOP_GDS_PICTURE): $(TOP_DIR)/gds_picture.stamp
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/gds_picture.py --gds $(TOP_DIR)/$(TOP_TOP).gds --width 640 \
	    --layer M2=20/0:#7090ff --layer M3=30/0:#40b040 --layer M4=40/0:#e05050 --out $@ > $(TOP_DIR)/gds_picture.log 2>&1

.PHONY: top-gds-picture
top-gds-picture: $(TOP_GDS_PICTURE)

# Abstract for chip integration

$(TOP_DIR)/abstract.stamp: $(TOP_DIR)/final.odb flow/top/abstract.tcl $(TOP_FLOW) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_LEF): $(TOP_DIR)/abstract.stamp
	$(TOP_STAGE) flow/top/abstract.tcl > $(TOP_DIR)/abstract.log 2>&1

# Sign-off writes the parasitics of each level as parasitics/SS.spef and
# so on.  The kit has one set of extraction rules, so the three files are
# equal.  Flat timing, the port reports and the hand-off read these, so that
# their figures rest on the extraction that sign-off judges.
signoff_spef = $(BUILD_DIR)/signoff/$(1)/parasitics/$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(2)))).spef

include tools/ci.mk
include tools/checks.mk
include tools/flat.mk
include tools/correlation.mk
include tools/trace.mk

# ============================================================================
# Clock tree of the routed slice
# ============================================================================

# Each corner in a session of its own, on the sign-off parasitics, and on
# the final stage's own extraction (_flow).  Each summary has a table of
# every sink beside it (.tsv).
CLOCK_TREE_DIR     := $(BUILD_DIR)/clock_tree
CLOCK_TREE_CORNERS := ss ff
CLOCK_TREE_INPUTS  := $(SLICE_DIR)/final.odb $(SLICE_SDCS) flow/clock_tree.tcl $(SLICE_FLOW) $(SLICE_VIEWS)

.PHONY: slice-clock-tree slice-clock-tree-flow
slice-clock-tree: $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(SLICE_TOP)_$(corner).txt)
slice-clock-tree-flow: $(foreach corner,$(CLOCK_TREE_CORNERS),$(CLOCK_TREE_DIR)/$(SLICE_TOP)_$(corner)_flow.txt)

$(foreach corner,ss tt ff,$(eval $(CLOCK_TREE_DIR)/$(SLICE_TOP)_$(corner).txt: $(call signoff_spef,$(SLICE_TOP),$(corner))))

$(CLOCK_TREE_DIR)/$(SLICE_TOP)_%_flow.txt: $(CLOCK_TREE_INPUTS)
	@mkdir -p $(@D)
	@rm -f $(basename $@).tsv
	CLOCK_TREE_CORNER=$* CLOCK_TREE_DB=$< CLOCK_TREE_SDC=$(SLICE_SDC) CLOCK_TREE_SPEF=$(SLICE_DIR)/final.spef \
	    CLOCK_TREE_CLOCK=clk_core CLOCK_TREE_OUT=$(basename $@) $(SLICE_STAGE) flow/clock_tree.tcl > $(basename $@).log 2>&1

$(CLOCK_TREE_DIR)/$(SLICE_TOP)_%.txt: $(CLOCK_TREE_INPUTS)
	@mkdir -p $(@D)
	@rm -f $(basename $@).tsv
	CLOCK_TREE_CORNER=$* CLOCK_TREE_DB=$< CLOCK_TREE_SDC=$(SLICE_SDC) CLOCK_TREE_SPEF=$(call signoff_spef,$(SLICE_TOP),$*) \
	    CLOCK_TREE_CLOCK=clk_core CLOCK_TREE_OUT=$(basename $@) $(SLICE_STAGE) flow/clock_tree.tcl > $(basename $@).log 2>&1

# ============================================================================
# Output ports of both levels
# ============================================================================

# Each level in a session of its own, at SS in functional mode, on the
# parasitics of its sign-off run, beside which the summary sets the slack
# that sign-off read.  The inputs are checked rather than made, so that a
# finished build is traced as it stands.
PORT_TRACE_DIR    ?= $(BUILD_DIR)/port_trace
PORT_TRACE_TIMING  = $(BUILD_DIR)/signoff/$(1)/timing/func/SS/sta.tsv
PORT_TRACE_INPUTS  = $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb $(SLICE_LIB) \
                     $(call signoff_spef,$(SLICE_TOP),ss) $(call signoff_spef,$(TOP_TOP),ss) \
                     $(call PORT_TRACE_TIMING,$(SLICE_TOP)) $(call PORT_TRACE_TIMING,$(TOP_TOP))

.PHONY: port-trace
port-trace:
	@for file in $(PORT_TRACE_INPUTS); do \
	    test -r $$file || { echo "port trace: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(PORT_TRACE_DIR)
	@rm -f $(PORT_TRACE_DIR)/*.tsv $(PORT_TRACE_DIR)/summary.rst
	PORT_TRACE_LEVEL=slice SLICE_CORNERS=ss PORT_TRACE_DB=$(SLICE_DIR)/final.odb \
	    PORT_TRACE_SDC=constraints/$(SLICE_TOP)_func.sdc PORT_TRACE_SPEF=$(call signoff_spef,$(SLICE_TOP),ss) \
	    PORT_TRACE_TABLE=$(PORT_TRACE_DIR)/$(SLICE_TOP)_ss.tsv \
	    $(SLICE_STAGE) flow/port_trace.tcl > $(PORT_TRACE_DIR)/$(SLICE_TOP)_ss.log 2>&1
	SIGNOFF_MODE=func PORT_TRACE_LEVEL=top TOP_CORNERS=ss PORT_TRACE_DB=$(TOP_DIR)/final.odb \
	    PORT_TRACE_SDC=$(TOP_SDC) PORT_TRACE_SPEF=$(call signoff_spef,$(TOP_TOP),ss) \
	    PORT_TRACE_TABLE=$(PORT_TRACE_DIR)/$(TOP_TOP)_ss.tsv \
	    $(TOP_STAGE) flow/port_trace.tcl > $(PORT_TRACE_DIR)/$(TOP_TOP)_ss.log 2>&1
	$(PYTHON_EXE) flow/port_summary.py \
	    --table $(SLICE_TOP)=$(PORT_TRACE_DIR)/$(SLICE_TOP)_ss.tsv --table $(TOP_TOP)=$(PORT_TRACE_DIR)/$(TOP_TOP)_ss.tsv \
	    --signoff $(SLICE_TOP)=$(call PORT_TRACE_TIMING,$(SLICE_TOP)) --signoff $(TOP_TOP)=$(call PORT_TRACE_TIMING,$(TOP_TOP)) \
	    --out $(PORT_TRACE_DIR)/summary.rst

# ============================================================================
# Scan chain tables
# ============================================================================

# Each level's chains are traced from its database at a stage; the top's
# table reads the slice's final one for the bits of each slice element.
$(SLICE_DIR)/scan_chains_%.txt: $(SLICE_DIR)/%.odb flow/scan_chains.tcl
	SCAN_CHAINS_DB=$< SCAN_CHAINS_FILE=$@ SCAN_CHAINS_DEF=$(basename $@).def SCAN_CHAINS_SHIFT_CLOCK="clk ring_clk" \
	    $(SLICE_STAGE) flow/scan_chains.tcl > $(basename $@).log 2>&1

$(TOP_DIR)/scan_chains_%.txt: $(TOP_DIR)/%.odb $(SLICE_DIR)/scan_chains_final.txt flow/scan_chains.tcl
	SCAN_CHAINS_DB=$< SCAN_CHAINS_FILE=$@ SCAN_CHAINS_DEF=$(basename $@).def SCAN_CHAINS_SHIFT_CLOCK=scan_clk \
	    SCAN_CHAINS_BLOCKS=$(SLICE_DIR)/scan_chains_final.txt $(TOP_STAGE) flow/scan_chains.tcl > $(basename $@).log 2>&1

$(SLICE_DIR)/scan_chains_%.def: $(SLICE_DIR)/scan_chains_%.txt ;
$(TOP_DIR)/scan_chains_%.def: $(TOP_DIR)/scan_chains_%.txt ;

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_WORK    := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

TOP_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/$(TOP_TOP)_$(corner).lib)

# The slice's views that the hand-off carries are written again on the
# slice's sign-off parasitics, which its port reports read; the flow's own
# views, on its own extraction, serve the top's layout and sign-off.
HANDOFF_SLICE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(SLICE_TOP)_$(corner).lib)

# Each hand-off file and the build product or committed file that it
# copies.  The netlists are those that the checks write from the final
# databases, because final.v keeps every fill and tap cell, which have no
# timing or simulation view.
HANDOFF_COPIES := $(SLICE_TOP).gds=$(SLICE_DIR)/$(SLICE_TOP).gds \
                  $(SLICE_TOP).lef=$(SLICE_LEF) \
                  $(foreach lib,$(HANDOFF_SLICE_VIEWS),$(notdir $(lib))=$(lib)) \
                  $(SLICE_TOP).v=$(CHECKS_DIR)/$(SLICE_TOP)_final.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_TOP)_$(corner).spef=$(call signoff_spef,$(SLICE_TOP),$(corner))) \
                  $(TOP_TOP).gds=$(TOP_DIR)/$(TOP_TOP).gds \
                  $(TOP_TOP).lef=$(TOP_LEF) \
                  $(foreach lib,$(TOP_TIMING_VIEWS),$(notdir $(lib))=$(lib)) \
                  $(TOP_TOP).v=$(CHECKS_DIR)/$(TOP_TOP)_final.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_TOP)_$(corner).spef=$(call signoff_spef,$(TOP_TOP),$(corner))) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_TOP)_ports_$(corner).txt=$(HANDOFF_WORK)/$(TOP_TOP)_$(corner)_ports.txt) \
                  $(foreach level,$(SLICE_TOP)=$(SLICE_DIR) $(TOP_TOP)=$(TOP_DIR),$(foreach kind,txt def,\
                    $(firstword $(subst =, ,$(level)))_scan_chains.$(kind)=$(lastword $(subst =, ,$(level)))/scan_chains_final.$(kind))) \
                  $(SLICE_TOP)_spares.tsv=$(SLICE_DIR)/spares.tsv $(TOP_TOP)_spares.tsv=$(TOP_DIR)/spares.tsv \
                  interfaces.rst=$(FLAT_DIR)/interfaces.rst \
                  $(foreach report,$(FLAT_INTERFACES),$(notdir $(report))=$(report))

# The SDC files are written out by mode, with every value of the sign-off
# procedures resolved, so that they read nothing outside this folder.
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(SLICE_TOP)_$(mode).sdc $(HANDOFF_DIR)/$(TOP_TOP)_$(mode).sdc)
HANDOFF_FILES  := $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF_DIR)/$(firstword $(subst =, ,$(copy)))) \
                  $(HANDOFF_SDCS) $(HANDOFF_DIR)/sdc_readback.rpt $(HANDOFF_DIR)/view_timing.rpt

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST

define handoff_copy
$(HANDOFF_DIR)/$(firstword $(subst =, ,$(1))): $(lastword $(subst =, ,$(1)))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(copy))))

# Slice views on the sign-off parasitics, each corner in a session of its own

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_WORK)/$(SLICE_TOP)_$(corner).lib: $(call signoff_spef,$(SLICE_TOP),$(corner))))

$(HANDOFF_WORK)/$(SLICE_TOP)_%.lib: $(SLICE_DIR)/final.odb $(SLICE_SDCS) flow/slice/timing_view.tcl $(SLICE_FLOW) $(SLICE_VIEWS)
	@mkdir -p $(@D)
	SLICE_CORNERS=$* SLICE_VIEW_SOURCE=final SLICE_VIEW_SPEF=$(call signoff_spef,$(SLICE_TOP),$*) SLICE_VIEW_DIR=$(HANDOFF_WORK) \
	    $(SLICE_STAGE) flow/slice/timing_view.tcl > $(HANDOFF_WORK)/$(SLICE_TOP)_timing_view_$*.log 2>&1

# Timing views of the whole block, each corner in a session of its own

$(TOP_DIR)/timing_views.stamp: $(TOP_DIR)/final.odb $(TOP_SDC) flow/top/timing_view.tcl $(TOP_FLOW) $(TOP_VIEWS) $(SLICE_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# Each view reads the top's sign-off parasitics of its corner, as the port
# reports that it is checked against do.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(TOP_DIR)/$(TOP_TOP)_$(corner).lib: $(call signoff_spef,$(TOP_TOP),$(corner))))

$(TOP_DIR)/$(TOP_TOP)_%.lib: $(TOP_DIR)/timing_views.stamp
	TOP_CORNERS=$* TOP_VIEW_SPEF=$(call signoff_spef,$(TOP_TOP),$*) $(TOP_STAGE) flow/top/timing_view.tcl > $(TOP_DIR)/timing_view_$*.log 2>&1

# Port timing of each routed level, against the clocks at its ports, on
# the parasitics of the level's sign-off run at that corner

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_WORK)/$(SLICE_TOP)_$(corner)_ports.txt: $(call signoff_spef,$(SLICE_TOP),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_WORK)/$(TOP_TOP)_$(corner)_ports.txt: $(call signoff_spef,$(TOP_TOP),$(corner))))

$(HANDOFF_WORK)/$(SLICE_TOP)_%_ports.txt: $(SLICE_DIR)/final.odb $(SLICE_SDCS) flow/interface_timing.tcl
	@mkdir -p $(@D)
	INTERFACE_LEVEL=slice SLICE_CORNERS=$* INTERFACE_DB=$< INTERFACE_SDC=$(SLICE_SDC) INTERFACE_SPEF=$(call signoff_spef,$(SLICE_TOP),$*) \
	    INTERFACE_REPORT=$@ $(SLICE_STAGE) flow/interface_timing.tcl > $(basename $@).log 2>&1

$(HANDOFF_WORK)/$(TOP_TOP)_%_ports.txt: $(TOP_DIR)/final.odb $(TOP_SDC) $(SLICE_DIR)/$(SLICE_TOP)_%.lib flow/interface_timing.tcl
	@mkdir -p $(@D)
	INTERFACE_LEVEL=top TOP_CORNERS=$* INTERFACE_DB=$< INTERFACE_SDC=$(TOP_SDC) INTERFACE_SPEF=$(call signoff_spef,$(TOP_TOP),$*) \
	    INTERFACE_REPORT=$@ $(TOP_STAGE) flow/interface_timing.tcl > $(basename $@).log 2>&1

# Liberty views against the routed levels

HANDOFF_VIEW_PAIRS := $(foreach corner,$(HANDOFF_CORNERS),\
                        $(HANDOFF_WORK)/$(SLICE_TOP)_$(corner).lib=$(HANDOFF_WORK)/$(SLICE_TOP)_$(corner)_ports.txt \
                        $(TOP_DIR)/$(TOP_TOP)_$(corner).lib=$(HANDOFF_WORK)/$(TOP_TOP)_$(corner)_ports.txt)

# An arc may lie 10 ps or 5% from the routed block.
$(HANDOFF_DIR)/view_timing.rpt: checks/view_timing.py $(subst =, ,$(HANDOFF_VIEW_PAIRS))
	@mkdir -p $(@D)
	python3 checks/view_timing.py $(HANDOFF_VIEW_PAIRS) --tolerance 10 --tolerance-pct 5 \
	    --report $(HANDOFF_WORK)/view_timing.rpt
	cp $(HANDOFF_WORK)/view_timing.rpt $@

# SDC of each level and mode, written out

# The port budgets follow the mean clock arrival, which the session finds
# with the sign-off parasitics of the slow corner.
$(HANDOFF_DIR)/$(SLICE_TOP)_%.sdc: $(SLICE_DIR)/final.odb $(HANDOFF_DIR)/$(SLICE_TOP)_ss.spef $(SLICE_SDCS) constraints/$(SLICE_TOP)_%.sdc flow/mode_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	MODE_SDC_LEVEL=slice SLICE_CORNERS=ss MODE_SDC_DB=$< MODE_SDC_SPEF=$(HANDOFF_DIR)/$(SLICE_TOP)_ss.spef MODE_SDC_MODE=$* \
	    MODE_SDC_SOURCE=constraints/$(SLICE_TOP)_$*.sdc MODE_SDC_FILE=$@ \
	    $(SLICE_STAGE) flow/mode_sdc.tcl > $(HANDOFF_WORK)/$(SLICE_TOP)_$*_sdc.log 2>&1

$(HANDOFF_DIR)/$(TOP_TOP)_%.sdc: $(TOP_DIR)/final.odb $(HANDOFF_DIR)/$(TOP_TOP)_ss.spef $(TOP_SDC) $(SLICE_LIB) flow/mode_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	MODE_SDC_LEVEL=top TOP_CORNERS=ss MODE_SDC_DB=$< MODE_SDC_SPEF=$(HANDOFF_DIR)/$(TOP_TOP)_ss.spef MODE_SDC_MODE=$* \
	    MODE_SDC_SOURCE=$(TOP_SDC) MODE_SDC_FILE=$@ \
	    $(TOP_STAGE) flow/mode_sdc.tcl > $(HANDOFF_WORK)/$(TOP_TOP)_$*_sdc.log 2>&1

# Each written SDC is read in a fresh session with only the hand-off
# netlist, SPEF and views, and must give the same worst slack as the
# project's SDC.  A warning that names the SDC fails the read.
HANDOFF_NLDM       := $(PLATFORM_DIR)/lib/NLDM
HANDOFF_KIT_LIBS   := $(foreach vt,$(sort $(SLICE_VT) $(TOP_VT)),\
                        $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                        $(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
                          $(HANDOFF_NLDM)/asap7sc7p5t_$(firstword $(subst _, ,$(group)))_$(vt)_SS_nldm_$(lastword $(subst _, ,$(group))).lib.gz))
HANDOFF_SLICE_LIBS := $(HANDOFF_KIT_LIBS) $(foreach sram,fakeregfile_64x64 fakeram_256x64 fakeram_256x128,$(HANDOFF_NLDM)/$(sram).lib)
HANDOFF_TOP_LIBS   := $(HANDOFF_KIT_LIBS) views/rf_frontend_ss.lib $(HANDOFF_DIR)/$(SLICE_TOP)_ss.lib

$(HANDOFF_DIR)/sdc_readback.rpt: SHELL := /bin/bash
$(HANDOFF_DIR)/sdc_readback.rpt: $(HANDOFF_SDCS) flow/sdc_readback.tcl \
                                 $(foreach design,$(SLICE_TOP) $(TOP_TOP),$(HANDOFF_DIR)/$(design).v $(HANDOFF_DIR)/$(design)_ss.spef) \
                                 $(HANDOFF_DIR)/$(SLICE_TOP)_ss.lib
	@mkdir -p $(HANDOFF_WORK); failed=0; \
	{ echo "Worst slack at SS of each hand-off netlist with its SS parasitics, under the"; \
	  echo "project's SDC (original) and the written hand-off SDC (written), in ps."; echo; } > $(HANDOFF_WORK)/sdc_readback.rpt; \
	for design in $(SLICE_TOP) $(TOP_TOP); do \
	    libs="$(HANDOFF_SLICE_LIBS)"; \
	    if [ $$design = $(TOP_TOP) ]; then libs="$(HANDOFF_TOP_LIBS)"; fi; \
	    for mode in $(HANDOFF_MODES); do \
	        original=constraints/$${design}_$$mode.sdc; \
	        if [ $$design = $(TOP_TOP) ]; then original=$(TOP_SDC); fi; \
	        for kind in original written; do \
	            sdc=$$original; \
	            if [ $$kind = written ]; then sdc=$(HANDOFF_DIR)/$${design}_$$mode.sdc; fi; \
	            result=$(HANDOFF_WORK)/readback_$${design}_$${mode}_$$kind.txt; \
	            rm -f $$result; \
	            READBACK_THREADS=$(THREADS) READBACK_LIBS="$$libs" READBACK_NETLIST=$(HANDOFF_DIR)/$$design.v \
	            READBACK_DESIGN=$$design READBACK_SPEF=$(HANDOFF_DIR)/$${design}_ss.spef READBACK_SDC=$$sdc \
	            READBACK_MODE=$$mode READBACK_REPORT=$$result \
	            $(TOP_STAGE) flow/sdc_readback.tcl > $$result.log 2>&1 || { echo "FAIL $$design $$mode $$kind: session ended with an error, see $$result.log"; failed=1; }; \
	            if [ $$kind = written ] && grep -q "WARNING.*$$(basename $$sdc)" $$result.log; then \
	                echo "FAIL $$design $$mode: the written SDC reads with warnings, see $$result.log"; failed=1; \
	            fi; \
	            printf '%-14s %-6s %-9s %s\n' $$design $$mode $$kind "$$(paste -sd' ' $$result 2>/dev/null)" >> $(HANDOFF_WORK)/sdc_readback.rpt; \
	        done; \
	        if ! cmp -s $(HANDOFF_WORK)/readback_$${design}_$${mode}_original.txt $(HANDOFF_WORK)/readback_$${design}_$${mode}_written.txt; then \
	            echo "FAIL $$design $$mode: worst slack differs between the two SDC files"; failed=1; \
	        fi; \
	    done; \
	done; \
	cat $(HANDOFF_WORK)/sdc_readback.rpt; \
	test $$failed -eq 0
	cp $(HANDOFF_WORK)/sdc_readback.rpt $@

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
SIGNOFF_STEPS := slice-gds slice-views top-gds slice-signoff top-signoff checks flat-timing flat-reports ir-total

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
