# ----------------------------------------------------------------------------
# checks.mk   the project's own checks of the built design
# ----------------------------------------------------------------------------

CHECKS_DIR         := $(BUILD_DIR)/checks
CHECKS_STEPS       := scan-slice scan-top capture-slice startup link-reset status-timing floorplan-top slvt-share \
                      broadcast-latency spares-slice spares-top

# The slice is checked routed and the top at its last stage so far.
CHECKS_SLICE_STAGE ?= final
CHECKS_TOP_STAGE   ?= detail_place

CHECKS_SLICE_NETLIST = $(CHECKS_DIR)/$(SLICE_TOP)_$(CHECKS_SLICE_STAGE).v
CHECKS_TOP_NETLIST   = $(CHECKS_DIR)/$(TOP_TOP)_$(CHECKS_TOP_STAGE).v
CHECKS_TOP_DEF       = $(TOP_DIR)/$(CHECKS_TOP_STAGE).def
CHECKS_SLICE_CHAINS  = $(SLICE_DIR)/scan_chains_$(CHECKS_SLICE_STAGE).txt
CHECKS_TOP_CHAINS    = $(TOP_DIR)/scan_chains_$(CHECKS_TOP_STAGE).txt

CHECKS_SIMULATOR   := poppy sim -f {files} --top {top} --seed 1 -nospecify
CHECKS_CELL_MODELS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECKS_SRAM_MODELS := sim/fakeregfile_64x64.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv
CHECKS_MODELS      := tb/frontend_pkg.sv sim/rf_frontend.sv $(CHECKS_SRAM_MODELS)
CHECKS_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                      views/rf_frontend.lef $(SLICE_LEF)

.PHONY: checks checks-tests $(addprefix checks-,$(CHECKS_STEPS))

# ============================================================================
# All checks
# ============================================================================

# Every check runs, even after a failure, and the last line counts them.
checks: SHELL := /bin/bash
checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for step in $(CHECKS_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory checks-$$step > $(CHECKS_DIR)/$$step.log 2>&1; then \
	        verdict=passed; passed=$$((passed + 1)); \
	    else \
	        verdict=FAILED; failed=$$((failed + 1)); \
	    fi; \
	    echo "=== $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	    cat $(CHECKS_DIR)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Netlists of the layout databases
# ============================================================================

$(CHECKS_DIR)/$(SLICE_TOP)_%.v: $(SLICE_DIR)/%.odb flow/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ laypnr -exit flow/write_netlist.tcl > $(CHECKS_DIR)/$(SLICE_TOP)_$*_netlist.log 2>&1

$(CHECKS_DIR)/$(TOP_TOP)_%.v: $(TOP_DIR)/%.odb flow/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	NETLIST_DB=$< NETLIST_FILE=$@ laypnr -exit flow/write_netlist.tcl > $(CHECKS_DIR)/$(TOP_TOP)_$*_netlist.log 2>&1

# ============================================================================
# Scan shift through every chain
# ============================================================================

checks-scan-slice: $(CHECKS_SLICE_NETLIST) $(CHECKS_SLICE_CHAINS) checks/scan_shift.py checks/chain_table.py
	python3 checks/scan_shift.py $(CHECKS_SLICE_NETLIST) --design designs/$(SLICE_TOP).json \
	    --chains $(CHECKS_SLICE_CHAINS) \
	    $(addprefix --model ,$(CHECKS_SRAM_MODELS)) \
	    --simulator '$(CHECKS_SIMULATOR)' --work $(CHECKS_DIR)/scan_$(SLICE_TOP)

checks-scan-top: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS) \
                 checks/scan_shift.py checks/chain_table.py
	python3 checks/scan_shift.py $(CHECKS_TOP_NETLIST) --block $(CHECKS_SLICE_NETLIST) \
	    --chains $(CHECKS_TOP_CHAINS) --chains $(CHECKS_SLICE_CHAINS) \
	    --design designs/$(TOP_TOP).json $(addprefix --model ,$(CHECKS_MODELS)) --gain-in-test 32 \
	    --simulator '$(CHECKS_SIMULATOR)' --work $(CHECKS_DIR)/scan_$(TOP_TOP)

# ============================================================================
# Capture through the chains against the synthesized netlists
# ============================================================================

# The simulator falls back to a slower mode on the top's bench (note "time
# stood still in cells code"), which then takes about 25 minutes a pattern,
# so the top's capture runs apart from the other checks; the slice's twelve
# patterns take seconds.
CHECKS_CAPTURE_PATTERNS_SLICE ?= 12
CHECKS_CAPTURE_PATTERNS_TOP   ?= 4

checks-capture-slice: $(CHECKS_SLICE_NETLIST) $(CHECKS_SLICE_CHAINS) $(SLICE_NETLIST) checks/scan_capture.py checks/chain_table.py
	python3 checks/scan_capture.py $(CHECKS_SLICE_NETLIST) --reference $(SLICE_NETLIST) \
	    --chains $(CHECKS_SLICE_CHAINS) --design designs/$(SLICE_TOP).json \
	    $(addprefix --model ,$(CHECKS_SRAM_MODELS)) --patterns $(CHECKS_CAPTURE_PATTERNS_SLICE) \
	    --simulator '$(CHECKS_SIMULATOR)' --work $(CHECKS_DIR)/capture_$(SLICE_TOP)

checks-capture-top: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS) \
                    $(TOP_NETLIST) $(SLICE_NETLIST) checks/scan_capture.py checks/chain_table.py
	python3 checks/scan_capture.py $(CHECKS_TOP_NETLIST) --block $(CHECKS_SLICE_NETLIST) \
	    --reference $(TOP_NETLIST) --reference-block $(SLICE_NETLIST) \
	    --chains $(CHECKS_TOP_CHAINS) --chains $(CHECKS_SLICE_CHAINS) --design designs/$(TOP_TOP).json \
	    $(addprefix --model ,$(CHECKS_MODELS)) --patterns $(CHECKS_CAPTURE_PATTERNS_TOP) \
	    --simulator '$(CHECKS_SIMULATOR)' --work $(CHECKS_DIR)/capture_$(TOP_TOP)

# ============================================================================
# Four-state start-up simulation of the RTL
# ============================================================================

# The kit's models serve the cells that the clock wrappers instantiate.
CHECKS_STARTUP_FILES = $(CHECKS_MODELS) $(CHECKS_CELL_MODELS) \
                       $(shell python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' \
                           < designs/$(TOP_TOP).json) \
                       checks/startup/control_watch.sv checks/startup/startup_tb.sv

checks-startup: checks/startup_unknowns.py
	@mkdir -p $(CHECKS_DIR)/startup
	@printf '%s\n' $(abspath $(CHECKS_STARTUP_FILES)) > $(CHECKS_DIR)/startup/files.f
	cd $(CHECKS_DIR)/startup && poppy sim -f files.f --top startup_tb --seed 1 -nospecify > simulation.log 2>&1; \
	    echo "simulator exit $$?" >> simulation.log
	python3 checks/startup_unknowns.py $(CHECKS_DIR)/startup/simulation.log

# ============================================================================
# Link valid through an asynchronous core reset
# ============================================================================

CHECKS_LINK_FILES  = $(CHECKS_CELL_MODELS) rtl/reset_sync.sv rtl/top/merge_queue.sv rtl/top/merge_stage.sv rtl/top/peak_merge.sv \
                     checks/link_reset/link_reset_tb.sv

checks-link-reset:
	@mkdir -p $(CHECKS_DIR)/link_reset
	@printf '%s\n' $(abspath $(CHECKS_LINK_FILES)) > $(CHECKS_DIR)/link_reset/files.f
	cd $(CHECKS_DIR)/link_reset && poppy sim -f files.f --top link_reset_tb --seed 1 > simulation.log 2>&1; \
	    echo "simulator exit $$?" >> simulation.log
	@cat $(CHECKS_DIR)/link_reset/simulation.log
	grep -q '^link reset: PASS' $(CHECKS_DIR)/link_reset/simulation.log
	grep -q '^simulator exit 0' $(CHECKS_DIR)/link_reset/simulation.log

# ============================================================================
# STATUS flags after a core reset and between queued starts
# ============================================================================

# Ring edges after core_rst_n rises until core_ready reads 1 for good, and
# reads of busy 0 between two queued searches
CHECKS_STATUS_BOUNDS := +bound_top_long=4 +bound_top_short=7 +bound_top_load=7 \
                        +bound_slice_idle=4 +bound_slice_start=8 +bound_busy_gap=3
CHECKS_STATUS_FILES   = $(CHECKS_MODELS) $(CHECKS_CELL_MODELS) $(wildcard rtl/*.sv rtl/top/*.sv rtl/slice/*.sv) \
                        checks/status_timing/status_timing_tb.sv

.PHONY: checks-status-timing

checks-status-timing:
	@mkdir -p $(CHECKS_DIR)/status_timing
	@printf '%s\n' $(abspath $(CHECKS_STATUS_FILES)) > $(CHECKS_DIR)/status_timing/files.f
	cd $(CHECKS_DIR)/status_timing && poppy sim -f files.f --top status_timing_tb --seed 1 -nospecify \
	    --threads 4 --build-threads 4 $(CHECKS_STATUS_BOUNDS) > simulation.log 2>&1; \
	    echo "simulator exit $$?" >> simulation.log
	@cat $(CHECKS_DIR)/status_timing/simulation.log
	grep -q '^status timing: PASS' $(CHECKS_DIR)/status_timing/simulation.log
	grep -q '^simulator exit 0' $(CHECKS_DIR)/status_timing/simulation.log

# ============================================================================
# Floorplan and thresholds
# ============================================================================

checks-floorplan-top: $(TOP_DIR)/$(CHECKS_TOP_STAGE).odb checks/floorplan_top.py
	python3 checks/floorplan_top.py $(CHECKS_TOP_DEF) $(addprefix --lef ,$(CHECKS_LEFS))

checks-slvt-share: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) checks/slvt_share.py
	python3 checks/slvt_share.py $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST)

checks-broadcast-latency: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) checks/broadcast_latency.py
	python3 checks/broadcast_latency.py $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST)

# ============================================================================
# Spare cells
# ============================================================================

CHECKS_SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(foreach sram,fakeregfile_64x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(sram).lef)

checks-spares-slice: $(SLICE_DIR)/$(CHECKS_SLICE_STAGE).odb checks/spares.py
	python3 checks/spares.py $(SLICE_DIR)/$(CHECKS_SLICE_STAGE).def --level slice --plan $(SLICE_DIR)/spares.tsv \
	    $(addprefix --lef ,$(CHECKS_SLICE_LEFS))

checks-spares-top: $(TOP_DIR)/$(CHECKS_TOP_STAGE).odb checks/spares.py
	python3 checks/spares.py $(CHECKS_TOP_DEF) --level top --plan $(TOP_DIR)/spares.tsv $(addprefix --lef ,$(CHECKS_LEFS))

# ============================================================================
# Tests of the checks
# ============================================================================

checks-tests:
	python3 -m pytest -q tests/test_checks.py tests/test_spares.py
