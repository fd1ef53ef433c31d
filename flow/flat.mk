# ==============================================================================
# flat.mk
# Flat timing of both levels and the slice rebudget
# ==============================================================================

FLAT_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_PYTHON     ?= python3
FLAT_SLICE_OUT  ?= $(FLAT_ROOT)/build/signoff/cc_slice
FLAT_TOP_OUT    ?= $(FLAT_ROOT)/build/signoff/cc_top
FLAT_OUT        ?= $(FLAT_ROOT)/build/flat
FLAT_WORK       := $(FLAT_ROOT)/build/flat_work
FLAT_CASES      := $(FLAT_ROOT)/tests/cases/flat
FLAT_THREADS    := 2
FLAT_TIMEOUT    ?= 3600
FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF

FLAT_RUN         = $(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py
FLAT_BUDGETS     = $(FLAT_PYTHON) $(FLAT_ROOT)/scripts/slice_budgets.py

# Placed databases that stand in for the final ones during development
FLAT_DEV_SLICE  ?= $(FLAT_ROOT)/build/cc_slice/5_detail_place.odb
FLAT_DEV_TOP    ?= $(FLAT_ROOT)/build/cc_top/5_detail.odb

.PHONY: flat-timing flat-ports flat-dev flat-dev-inputs flat-rebudget flat-test

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Every mode and corner runs, one session after another, so that all four
# results are written before a failure is returned.
define flat_sessions
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        $(FLAT_RUN) run --mode $$mode --corner $$corner --slice-out $(1) --top-out $(2) \
	            --out $(3) --threads $(FLAT_THREADS) --timeout $(FLAT_TIMEOUT) $(4) || status=1; \
	    done; \
	done; \
	exit $$status
endef

flat-timing:
	$(call flat_sessions,$(FLAT_SLICE_OUT),$(FLAT_TOP_OUT),$(FLAT_OUT))

# Each slice port's worst flat slacks on the final layouts, beside the one
# rebudget, for the run record.
flat-ports:
	@test -n "$(FLAT_SOURCE)" || { echo "flat-ports: set FLAT_SOURCE to the run that made the flat result"; exit 1; }
	$(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_ports.py --flat $(FLAT_OUT) --source "$(FLAT_SOURCE)" > $(FLAT_OUT)/ports.rst.new
	mv $(FLAT_OUT)/ports.rst.new $(FLAT_OUT)/ports.rst

# ------------------------------------------------------------------------------
# Development run on placed databases
# ------------------------------------------------------------------------------

flat-dev-inputs:
	$(FLAT_RUN) export --odb $(FLAT_DEV_SLICE) --out $(FLAT_WORK)/cc_slice --threads $(FLAT_THREADS)
	$(FLAT_RUN) export --odb $(FLAT_DEV_TOP) --out $(FLAT_WORK)/cc_top --threads $(FLAT_THREADS)

# Clocks stay ideal because neither database has a clock tree yet.
flat-dev: flat-dev-inputs
	$(call flat_sessions,$(FLAT_WORK)/cc_slice,$(FLAT_WORK)/cc_top,$(FLAT_WORK)/results,--ideal)

# ------------------------------------------------------------------------------
# Rebudget
# ------------------------------------------------------------------------------

# Run once, on the first flat result from extracted layouts. FLAT_SOURCE names
# the run, layouts and commit that made the result, for the record.
flat-rebudget:
	@test -n "$(FLAT_SOURCE)" || { echo "flat-rebudget: set FLAT_SOURCE to the run that made the flat result"; exit 1; }
	$(FLAT_BUDGETS) --flat $(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(mode)_SS.json) --source "$(FLAT_SOURCE)"

# ------------------------------------------------------------------------------
# Bad inputs that must fail
# ------------------------------------------------------------------------------

flat-test:
	@mkdir -p $(FLAT_WORK)/test
	@if $(FLAT_RUN) run --mode func --corner SS --slice-out $(FLAT_CASES)/unlinked/cc_slice \
	        --top-out $(FLAT_CASES)/unlinked/cc_top --out $(FLAT_WORK)/test --threads $(FLAT_THREADS) \
	        --timeout 600 > $(FLAT_WORK)/test/unlinked.out 2>&1; then \
	    echo "flat-test: the unlinked slice passed"; exit 1; \
	fi
	@grep -q "is not linked to the slice netlist" $(FLAT_WORK)/test/func_SS.log || \
	    { echo "flat-test: the unlinked slice failed for another reason"; cat $(FLAT_WORK)/test/unlinked.out; exit 1; }
	@echo "flat-test: unlinked slice refused"
	@rm -rf $(FLAT_WORK)/test/root
	@mkdir -p $(FLAT_WORK)/test/root/sdc $(FLAT_WORK)/test/root/doc $(FLAT_WORK)/test/root/signoff
	@if $(FLAT_BUDGETS) --root $(FLAT_WORK)/test/root --flat $(FLAT_CASES)/bad_port_func_SS.json \
	        $(FLAT_CASES)/good_shift_SS.json --source "a bad result" > $(FLAT_WORK)/test/bad_port.out 2>&1; then \
	    echo "flat-test: a result with an unknown port passed"; exit 1; \
	fi
	@grep -q "unknown slice port" $(FLAT_WORK)/test/bad_port.out || \
	    { echo "flat-test: the bad result failed for another reason"; cat $(FLAT_WORK)/test/bad_port.out; exit 1; }
	@echo "flat-test: result with an unknown port refused"
	@if $(FLAT_BUDGETS) --root $(FLAT_WORK)/test/root --flat $(FLAT_CASES)/good_func_SS.json \
	        $(FLAT_CASES)/good_shift_SS.json > $(FLAT_WORK)/test/no_source.out 2>&1; then \
	    echo "flat-test: a rebudget without a named source passed"; exit 1; \
	fi
	@grep -q "needs --source" $(FLAT_WORK)/test/no_source.out || \
	    { echo "flat-test: the unnamed rebudget failed for another reason"; cat $(FLAT_WORK)/test/no_source.out; exit 1; }
	@echo "flat-test: rebudget without a named source refused"
	$(FLAT_BUDGETS) --root $(FLAT_WORK)/test/root --flat $(FLAT_CASES)/good_func_SS.json $(FLAT_CASES)/good_shift_SS.json \
	    --source "the synthetic results of tests/cases/flat"
	$(FLAT_BUDGETS) --root $(FLAT_WORK)/test/root --check
	@grep -q -- '-max    690.0 \[get_ports {ack_valid ack_desc\[\*\]}\]' $(FLAT_WORK)/test/root/sdc/cc_slice_budgets.tcl && \
	 grep -q -- '-max    471.0 \[get_ports {scan_in\[\*\]}\]' $(FLAT_WORK)/test/root/sdc/cc_slice_budgets.tcl && \
	 grep -q -- '-max    595.7 \[get_ports {scan_out\[\*\]}\]' $(FLAT_WORK)/test/root/sdc/cc_slice_budgets.tcl || \
	    { echo "flat-test: rebudget of the synthetic result differs from 690.0, 471.0 and 595.7 ps"; exit 1; }
	@echo "flat-test: rebudget gives the expected budgets"
	@if $(FLAT_BUDGETS) --root $(FLAT_WORK)/test/root --flat $(FLAT_CASES)/good_func_SS.json \
	        $(FLAT_CASES)/good_shift_SS.json --source "a second run" > $(FLAT_WORK)/test/twice.out 2>&1; then \
	    echo "flat-test: a second rebudget passed"; exit 1; \
	fi
	@echo "flat-test: second rebudget refused"
