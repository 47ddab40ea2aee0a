# ----------------------------------------------------------------------------
# ci.mk   checks run on every landing
# ----------------------------------------------------------------------------

include tools/equiv.mk

CI_DIR          := $(BUILD_DIR)/ci
CI_BENCH_STEPS  := model top-bench slice-design
CI_LAYOUT_STEPS := slice-place slice-floorplan slice-equiv slice-early top-early

.PHONY: ci $(addprefix ci-,$(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS))

# ============================================================================
# All steps
# ============================================================================

# The bench and the layout run side by side as two lanes, each in order.
# Every step runs, even after a failure, and prints its output whole when
# it ends.  The last line counts the steps.
ci: SHELL := /bin/bash
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@lane() { \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	            verdict=passed; \
	        else \
	            verdict=FAILED; \
	        fi; \
	        ( flock 9; \
	          echo "=== $$step $$verdict"; \
	          cat $(CI_DIR)/$$step.log; \
	          printf '%-16s %-7s %6d s\n' $$step $$verdict $$(($$(date +%s) - start)) >> $(CI_DIR)/steps.txt \
	        ) 9> $(CI_DIR)/steps.lock; \
	    done; \
	}; \
	begin=$$(date +%s); \
	lane $(CI_BENCH_STEPS) & \
	lane $(CI_LAYOUT_STEPS) & \
	wait; \
	printf '%-16s %-7s %6d s\n' total "" $$(($$(date +%s) - begin)) >> $(CI_DIR)/steps.txt; \
	passed=$$(grep -c ' passed ' $(CI_DIR)/steps.txt); \
	failed=$$(grep -c ' FAILED ' $(CI_DIR)/steps.txt); \
	echo "=== summary"; \
	cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Model and testbench
# ============================================================================

ci-model:
	python3 -m pytest -q model tests

# The slice is tested where it stands in the top's bench.
ci-top-bench:
	signoff run signoff/lindyhop_acq.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lindyhop_acq

ci-slice-design:
	signoff run signoff/acq_slice.toml --only lock,design,coverage --out $(CI_DIR)/acq_slice

# ============================================================================
# Slice layout
# ============================================================================

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and open supply pins or grids fail the placed slice.
ci-slice-place: $(SLICE_DIR)/scan_stitch.odb flow/check_slice.tcl
	CHECK_DB=$< laypnr -exit flow/check_slice.tcl > $(SLICE_DIR)/check_slice.log 2>&1 \
	    || { grep -h '^FAIL\|^Error' $(SLICE_DIR)/check_slice.log; exit 1; }
	grep -h 'check passed' $(SLICE_DIR)/check_slice.log

ci-slice-floorplan: $(SLICE_DIR)/scan_stitch.odb
	python3 flow/check_floorplan.py $(SLICE_DIR)/scan_stitch.def

ci-slice-equiv: slice-equiv

# ============================================================================
# Early sign-off
# ============================================================================

ci-slice-early: $(SLICE_DIR)/scan_stitch.odb
	signoff run signoff/acq_slice.toml --early $(SLICE_DIR)/scan_stitch.def --out $(CI_DIR)/acq_slice_early

# CI does not route the slice, so the top is placed on the slice's views
# from its placed database, all corners of which the sign-off command reads.
ci-top-early:
	$(MAKE) --no-print-directory slice-views $(TOP_DIR)/scan_stitch.odb SLICE_VIEW_SOURCE=detail_place
	signoff run signoff/lindyhop_acq.toml --early $(TOP_DIR)/scan_stitch.def --out $(CI_DIR)/lindyhop_acq_early
