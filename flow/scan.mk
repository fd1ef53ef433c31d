# ==============================================================================
# scan.mk
# Scan shift simulation of the slice and top netlists
# ==============================================================================

SCAN_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_WORK     := $(SCAN_ROOT)/build/scan_work
SCAN_CASES    := $(SCAN_ROOT)/tests/cases/scan
SCAN_SLICE_DB ?= $(SCAN_ROOT)/build/cc_slice/final.odb
SCAN_TOP_DB   ?= $(SCAN_ROOT)/build/cc_top/final.odb
SCAN_SEED     ?= 1
SCAN_PYTHON   ?= python3
SCAN_TIMEOUT  ?= 3600

SCAN_CHECK     = $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift.py
SCAN_MUTATE    = $(SCAN_PYTHON) $(SCAN_ROOT)/scripts/scan_shift_mutate.py
SCAN_OPENROAD  = openroad -no_init -no_splash -exit -threads 2
SCAN_IVERILOG  = iverilog -g2012

# Verilator's hierarchical build runs the recipe of a block twice at once when
# make has more than one job, so its build stays at one job.
SCAN_VERILATOR = verilator --binary --timing --build-jobs 1 --verilate-jobs 2 --threads 1 \
                 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: scan scan-slice scan-top scan-bad scan-slice-bad scan-top-bad

scan: scan-slice scan-top

scan-bad: scan-slice-bad scan-top-bad

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Netlist $(2) of database $(1). An unchanged netlist keeps its date, so
# Verilator can skip an identical build.
define scan_netlist
	@mkdir -p $(dir $(2))
	SCAN_DB=$(1) SCAN_NETLIST=$(2).new $(SCAN_OPENROAD) $(SCAN_ROOT)/scripts/scan_shift_netlist.tcl \
	    > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

# Two-state run of level $(1) in folder $(2), with random initial values;
# $(3) adds compare options.
# The object folder is built afresh: one left by a stopped build made
# Verilator stop on a missing Vcc_top_scan_tb.mk (run top_route_13).
define scan_verilator
	rm -rf $(2)/obj
	timeout $(SCAN_TIMEOUT) $(SCAN_VERILATOR) --top-module cc_$(1)_scan_tb -Mdir $(2)/obj \
	    -f $(2)/verilator.f -f $(2)/sources.f > $(2)/verilate.log 2>&1 || { tail -20 $(2)/verilate.log; exit 1; }
	timeout $(SCAN_TIMEOUT) $(2)/obj/Vcc_$(1)_scan_tb +stimulus=$(2)/stimulus.txt +response=$(2)/response_verilator.txt \
	    +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(2)/sim_verilator.log 2>&1 \
	    || { tail -20 $(2)/sim_verilator.log; exit 1; }
	$(SCAN_CHECK) compare --out $(2) --simulator verilator $(3)
endef

# Four-state run, in which a bit that scan_in does not set stays unknown.
define scan_icarus
	timeout $(SCAN_TIMEOUT) $(SCAN_IVERILOG) -o $(2)/cc_$(1)_scan_tb.vvp -s cc_$(1)_scan_tb -f $(2)/sources.f \
	    > $(2)/iverilog.log 2>&1 || { tail -20 $(2)/iverilog.log; exit 1; }
	timeout $(SCAN_TIMEOUT) vvp -n $(2)/cc_$(1)_scan_tb.vvp +stimulus=$(2)/stimulus.txt \
	    +response=$(2)/response_icarus.txt > $(2)/sim_icarus.log 2>&1 || { tail -20 $(2)/sim_icarus.log; exit 1; }
	$(SCAN_CHECK) compare --out $(2) --simulator icarus $(3)
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# The slice runs in both simulators. The top is too large for Icarus in
# minutes, so it runs in Verilator alone.
scan-slice:
	rm -f $(SCAN_WORK)/slice/result_*.txt
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_WORK)/slice/cc_slice.v)
	$(SCAN_CHECK) prepare --level slice --netlist $(SCAN_WORK)/slice/cc_slice.v --out $(SCAN_WORK)/slice --seed $(SCAN_SEED)
	$(call scan_verilator,slice,$(SCAN_WORK)/slice)
	$(call scan_icarus,slice,$(SCAN_WORK)/slice)

scan-top:
	rm -f $(SCAN_WORK)/top/result_*.txt
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_WORK)/top/cc_slice.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_WORK)/top/cc_top.v)
	$(SCAN_CHECK) prepare --level top --netlist $(SCAN_WORK)/top/cc_top.v --slice-netlist $(SCAN_WORK)/top/cc_slice.v \
	    --out $(SCAN_WORK)/top --seed $(SCAN_SEED)
	$(call scan_verilator,top,$(SCAN_WORK)/top)

# ------------------------------------------------------------------------------
# Failure cases
# ------------------------------------------------------------------------------

# Each case must fail in exactly the ways that its expect lines name. A case
# writes its own netlists, so it can run beside the levels under make -j.
scan-slice-bad:
	rm -f $(SCAN_WORK)/slice_bad/result_*.txt
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_WORK)/slice_bad/source/cc_slice.v)
	$(SCAN_MUTATE) --case $(SCAN_CASES)/slice_cut_link.case --netlist $(SCAN_WORK)/slice_bad/source/cc_slice.v \
	    --out $(SCAN_WORK)/slice_bad/cc_slice.v
	$(SCAN_CHECK) prepare --level slice --netlist $(SCAN_WORK)/slice_bad/cc_slice.v --out $(SCAN_WORK)/slice_bad \
	    --seed $(SCAN_SEED)
	$(call scan_verilator,slice,$(SCAN_WORK)/slice_bad,--expect $(SCAN_CASES)/slice_cut_link.case)
	$(call scan_icarus,slice,$(SCAN_WORK)/slice_bad,--expect $(SCAN_CASES)/slice_cut_link.case)

scan-top-bad:
	rm -f $(SCAN_WORK)/top_bad/result_*.txt
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_WORK)/top_bad/source/cc_slice.v)
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_WORK)/top_bad/source/cc_top.v)
	$(SCAN_MUTATE) --case $(SCAN_CASES)/top_core_flop_in_chain15.case --netlist $(SCAN_WORK)/top_bad/source/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad/cc_top.v
	$(SCAN_CHECK) prepare --level top --netlist $(SCAN_WORK)/top_bad/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad --seed $(SCAN_SEED)
	$(call scan_verilator,top,$(SCAN_WORK)/top_bad,--expect $(SCAN_CASES)/top_core_flop_in_chain15.case)
	rm -f $(SCAN_WORK)/top_bad_gate/result_*.txt
	$(SCAN_MUTATE) --case $(SCAN_CASES)/top_ungated_scan_out.case --netlist $(SCAN_WORK)/top_bad/source/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad_gate/cc_top.v
	$(SCAN_CHECK) prepare --level top --netlist $(SCAN_WORK)/top_bad_gate/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad_gate --seed $(SCAN_SEED)
	$(call scan_verilator,top,$(SCAN_WORK)/top_bad_gate,--expect $(SCAN_CASES)/top_ungated_scan_out.case)
	rm -f $(SCAN_WORK)/top_bad_lockup/result_*.txt
	$(SCAN_MUTATE) --case $(SCAN_CASES)/top_lockup_latch.case --netlist $(SCAN_WORK)/top_bad/source/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad_lockup/cc_top.v
	$(SCAN_CHECK) prepare --level top --netlist $(SCAN_WORK)/top_bad_lockup/cc_top.v \
	    --slice-netlist $(SCAN_WORK)/top_bad/source/cc_slice.v --out $(SCAN_WORK)/top_bad_lockup --seed $(SCAN_SEED)
	$(call scan_verilator,top,$(SCAN_WORK)/top_bad_lockup,--expect $(SCAN_CASES)/top_lockup_latch.case)
