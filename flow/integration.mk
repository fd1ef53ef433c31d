# ==============================================================================
# integration.mk
# Figures of the integration notes, one session a corner
# ==============================================================================

INTEGRATION_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
INTEGRATION_OUT        ?= $(INTEGRATION_ROOT)/build/integration
INTEGRATION_CORNERS    ?= ss tt ff
INTEGRATION_PYTHON     ?= python3
INTEGRATION_OPENROAD   ?= openroad -no_init -no_splash -exit -threads 2

# Databases, parasitics and slice views; point these at another run
INTEGRATION_SLICE_DB   ?= $(INTEGRATION_ROOT)/build/cc_slice/final.odb
INTEGRATION_SLICE_SPEF ?= $(basename $(INTEGRATION_SLICE_DB)).spef
INTEGRATION_SLICE_RUN  ?=
INTEGRATION_TOP_DB     ?= $(INTEGRATION_ROOT)/build/cc_top/final.odb
INTEGRATION_TOP_SPEF   ?= $(basename $(INTEGRATION_TOP_DB)).spef
INTEGRATION_TOP_NET    ?= $(basename $(INTEGRATION_TOP_DB)).v
INTEGRATION_TOP_RUN    ?=
INTEGRATION_VIEWS      ?= $(INTEGRATION_ROOT)/build/cc_slice/views

INTEGRATION_RUN_TCL     = FLOW_HOME=$(FLOW_HOME) ROOT_DIR=$(INTEGRATION_ROOT) $(INTEGRATION_OPENROAD) \
                          $(INTEGRATION_ROOT)/scripts/integration_figures.tcl

.PHONY: integration-figures integration-slice integration-top integration-scan integration-bad

integration-figures: integration-slice integration-top integration-scan

# ------------------------------------------------------------------------------
# Clock insertion by corner
# ------------------------------------------------------------------------------

# Every corner runs, one after another, so that each result is written before
# a failure is returned. The slow session also writes the layout figures.
define integration_sessions
	@mkdir -p $(INTEGRATION_OUT)
	@status=0; \
	for corner in $(INTEGRATION_CORNERS); do \
	    layout=""; [ $$corner = ss ] && layout=$(INTEGRATION_OUT)/$(1)_layout.rst; \
	    INTEGRATION_LEVEL=$(1) INTEGRATION_CORNER=$$corner INTEGRATION_DB=$(2) INTEGRATION_SPEF=$(3) \
	    INTEGRATION_RUN=$(4) INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) INTEGRATION_LAYOUT=$$layout \
	    INTEGRATION_RESULT=$(INTEGRATION_OUT)/$(1)_$$corner.rst \
	        $(INTEGRATION_RUN_TCL) > $(INTEGRATION_OUT)/$(1)_$$corner.log 2>&1 \
	    || { tail -3 $(INTEGRATION_OUT)/$(1)_$$corner.log; echo "integration: $(1) $$corner failed"; status=1; }; \
	done; \
	exit $$status
endef

integration-slice:
	$(call integration_sessions,cc_slice,$(INTEGRATION_SLICE_DB),$(INTEGRATION_SLICE_SPEF),$(INTEGRATION_SLICE_RUN))

integration-top:
	$(call integration_sessions,cc_top,$(INTEGRATION_TOP_DB),$(INTEGRATION_TOP_SPEF),$(INTEGRATION_TOP_RUN))

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chains are traced by the scan shift check's own first step.
integration-scan:
	@mkdir -p $(INTEGRATION_OUT)/scan
	$(INTEGRATION_PYTHON) $(INTEGRATION_ROOT)/scripts/scan_shift.py prepare --level top \
	    --netlist $(INTEGRATION_TOP_NET) --slice-netlist $(INTEGRATION_VIEWS)/cc_slice.v \
	    --out $(INTEGRATION_OUT)/scan > $(INTEGRATION_OUT)/scan.log 2>&1 \
	    || { tail -3 $(INTEGRATION_OUT)/scan.log; exit 1; }
	@$(INTEGRATION_PYTHON) -c "import json, sys; \
	    trace = json.load(open(sys.argv[1])); \
	    rows = ['%5s %-10s %6s %7s  %s' % ('Chain', 'Clock', 'Flops', 'Latches', 'Slice chains')]; \
	    rows += ['%5d %-10s %6d %7d  %s' % (chain['chain'], ','.join(chain['domains']), chain['length'], \
	             chain['latches'], ' '.join(chain['slice_chains'])) for chain in trace['chains']]; \
	    print('cc_top scan chains, run $(INTEGRATION_TOP_RUN) (make integration-figures)\n'); \
	    print('\n'.join(rows)); \
	    print('\n%d flops, %d structural failures' % (trace['flops'], len(trace['failures']))); \
	    sys.exit(1 if trace['failures'] else 0)" \
	    $(INTEGRATION_OUT)/scan/chains.json > $(INTEGRATION_OUT)/cc_top_scan.rst \
	    || { cat $(INTEGRATION_OUT)/cc_top_scan.rst; echo "integration: the scan trace has failures"; exit 1; }
	@cat $(INTEGRATION_OUT)/cc_top_scan.rst

# ------------------------------------------------------------------------------
# Bad input that must fail
# ------------------------------------------------------------------------------

integration-bad:
	@mkdir -p $(INTEGRATION_OUT)/bad
	@if INTEGRATION_LEVEL=cc_slice INTEGRATION_CORNER=ss INTEGRATION_DB=$(INTEGRATION_SLICE_DB) \
	    INTEGRATION_SPEF=$(INTEGRATION_OUT)/bad/missing.spef INTEGRATION_RUN=bad \
	    INTEGRATION_RESULT=$(INTEGRATION_OUT)/bad/cc_slice_ss.rst \
	        $(INTEGRATION_RUN_TCL) > $(INTEGRATION_OUT)/bad/missing_spef.log 2>&1; then \
	    echo "integration-bad: a missing SPEF passed"; exit 1; \
	fi
	@grep "integration_figures: missing SPEF" $(INTEGRATION_OUT)/bad/missing_spef.log || \
	    { tail -5 $(INTEGRATION_OUT)/bad/missing_spef.log; echo "integration-bad: failed for another reason"; exit 1; }
	@echo "integration-bad: missing SPEF refused"
