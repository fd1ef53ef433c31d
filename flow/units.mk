# ==============================================================================
# units.mk
# Cell counts by unit of both levels
# ==============================================================================

UNITS_ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
UNITS_PYTHON        ?= python3
UNITS_OUT           ?= $(UNITS_ROOT)/build/unit_cells
UNITS_CASES         := $(UNITS_ROOT)/tests/cases/unit_cells
UNITS_THREADS       := 2

# Inputs. Each database is LABEL=PATH, and a level may list several.
UNITS_SLICE_NETLIST ?= $(UNITS_ROOT)/build/cc_slice/1_synth.v
UNITS_SLICE_DB      ?= Routed=$(UNITS_ROOT)/build/cc_slice/final.odb
UNITS_TOP_NETLIST   ?= $(UNITS_ROOT)/build/cc_top/1_synth.v
UNITS_TOP_DB        ?= Routed=$(UNITS_ROOT)/build/cc_top/final.odb

# Runs that made the inputs, written into every table
UNITS_SLICE_RUN     ?=
UNITS_TOP_RUN       ?=

UNITS_RUN            = $(UNITS_PYTHON) $(UNITS_ROOT)/scripts/unit_cells.py --threads $(UNITS_THREADS)

.PHONY: unit-cells unit-cells-check-bad hold-loads

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

unit-cells:
	@test -n "$(UNITS_SLICE_RUN)" -a -n "$(UNITS_TOP_RUN)" || \
	    { echo "unit-cells: set UNITS_SLICE_RUN and UNITS_TOP_RUN to the runs that made the inputs"; exit 1; }
	@mkdir -p $(UNITS_OUT)
	$(UNITS_RUN) --run $(UNITS_SLICE_RUN) --netlist $(UNITS_SLICE_NETLIST) $(addprefix --odb ,$(UNITS_SLICE_DB)) \
	    --out $(UNITS_OUT)/cc_slice.rst
	$(UNITS_RUN) --run $(UNITS_TOP_RUN) --netlist $(UNITS_TOP_NETLIST) $(addprefix --odb ,$(UNITS_TOP_DB)) \
	    --out $(UNITS_OUT)/cc_top.rst

# ------------------------------------------------------------------------------
# Hold cells by what they feed, at each top stage that has them
# ------------------------------------------------------------------------------

HOLD_STAGES ?= 5_detail 6_cts 7_route final
HOLD_BUILD  ?= $(UNITS_ROOT)/build/cc_top

hold-loads:
	@mkdir -p $(UNITS_OUT)
	@for stage in $(HOLD_STAGES); do \
	    echo "== $$stage"; \
	    HOLD_DB=$(HOLD_BUILD)/$$stage.odb HOLD_OUT=$(UNITS_OUT)/hold_loads_$$stage.txt \
	        openroad -no_init -no_splash -threads 1 -exit $(UNITS_ROOT)/scripts/hold_loads.tcl || exit 1; \
	done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must fail, and for its own reason.
define units_expect_failure
	@if $(UNITS_RUN) --run $(1) $(2) > $(UNITS_OUT)/$(1).log 2>&1; then \
	    cat $(UNITS_OUT)/$(1).log; echo "unit-cells-check-bad: case $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(UNITS_OUT)/$(1).log || \
	    { cat $(UNITS_OUT)/$(1).log; echo "unit-cells-check-bad: case $(1) failed for another reason"; exit 1; }
	@cat $(UNITS_OUT)/$(1).log
endef

unit-cells-check-bad:
	@mkdir -p $(UNITS_OUT)
	$(call units_expect_failure,empty,--netlist $(UNITS_CASES)/empty.v,module cc_slice has no cells)
	$(call units_expect_failure,unknown_unit,--netlist $(UNITS_CASES)/unknown_unit.v,unit u_spare is not a unit of cc_slice)
	$(call units_expect_failure,missing,--netlist $(UNITS_CASES)/missing.v,missing netlist)
	$(call units_expect_failure,not_a_database,--odb $(UNITS_CASES)/empty.v,not an OpenDB Database)
	@echo "unit-cells-check-bad: every bad input failed as expected"
