# ==============================================================================
# Makefile
# Verification and implementation flow of both levels
# ==============================================================================

SHELL       := /bin/bash
ROOT        := $(abspath .)
BUILD       := $(ROOT)/build/cc_slice
PLATFORM    := $(FLOW_HOME)/platforms/asap7
PYTHON      ?= python3
PYTHON_EXE  ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad
THREADS     := 8
RUN         ?= slice_place

SLICE_RTL   ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/slice/*.sv))

export BUILD_DIR := $(BUILD)
export FLOW_DIR  := $(ROOT)/flow
export SLICE_SDC := $(ROOT)/sdc/cc_slice.sdc
export SLICE_RTL
export TMPDIR    := /tmp

STAMP       := $(PYTHON) scripts/stamp.py
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

COMMON      := flow/common/platform.tcl flow/slice/settings.tcl
SESSION     := $(COMMON) flow/common/open.tcl sdc/cc_slice.sdc sdc/cc_slice_budgets.tcl /opt/signoff/sdc.tcl

inputs_1_synth        = flow/slice/1_synth.tcl flow/slice/scan_map.v $(COMMON) $(SLICE_RTL)
inputs_2_floorplan    = flow/slice/2_floorplan.tcl $(SESSION) $(BUILD)/1_synth.v
inputs_3_pdn          = flow/slice/3_pdn.tcl $(SESSION) $(BUILD)/2_floorplan.odb
inputs_4_global_place = flow/slice/4_global_place.tcl flow/slice/scan_chains.tcl flow/common/scan.tcl $(SESSION) $(BUILD)/3_pdn.odb
inputs_5_detail_place = flow/slice/5_detail_place.tcl $(SESSION) $(BUILD)/4_global_place.odb
inputs_6_report       = flow/slice/6_report.tcl flow/slice/report.tcl scripts/layout_png.py $(SESSION) $(BUILD)/5_detail_place.odb
inputs_7_cts          = flow/slice/7_cts.tcl flow/common/clock_balance.tcl flow/common/mirror.tcl $(SESSION) $(BUILD)/5_detail_place.odb
inputs_8_grt          = flow/slice/8_grt.tcl flow/common/mirror.tcl $(SESSION) $(BUILD)/7_cts.odb
inputs_9_route        = flow/slice/9_route.tcl $(SESSION) $(BUILD)/8_grt.odb
inputs_10_finish      = flow/slice/10_finish.tcl $(SESSION) $(BUILD)/9_route.odb
inputs_11_report      = flow/slice/11_report.tcl flow/slice/report.tcl $(SESSION) $(BUILD)/final.odb

.PHONY: all synth floorplan pdn global_place detail_place report cts grt route finish gds final-report \
        slice budgets libs ci-slice clean-slice FORCE
.DELETE_ON_ERROR:

all: report

# Each stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on an edit and not on a fresh date.
$(BUILD)/stamps/%.stamp: FORCE | libs
	@$(STAMP) $@ $(inputs_$*)

$(BUILD)/stamps/2_floorplan.stamp:    $(BUILD)/1_synth.v
$(BUILD)/stamps/3_pdn.stamp:          $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/4_global_place.stamp: $(BUILD)/3_pdn.odb
$(BUILD)/stamps/5_detail_place.stamp: $(BUILD)/4_global_place.odb
$(BUILD)/stamps/6_report.stamp:       $(BUILD)/5_detail_place.odb
$(BUILD)/stamps/7_cts.stamp:          $(BUILD)/5_detail_place.odb
$(BUILD)/stamps/8_grt.stamp:          $(BUILD)/7_cts.odb
$(BUILD)/stamps/9_route.stamp:        $(BUILD)/8_grt.odb
$(BUILD)/stamps/10_finish.stamp:      $(BUILD)/9_route.odb
$(BUILD)/stamps/11_report.stamp:      $(BUILD)/final.odb

# Runs a stage with its log and wall time under build/cc_slice/logs.
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "[$(1)] running"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -20 $(BUILD)/logs/$(1).log; echo "[$(1)] failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(BUILD)/logs/$(1).time; \
	echo "[$(1)] done in $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# Run-time library copies
# ------------------------------------------------------------------------------

LIB_GROUPS  := AO_LVT AO_SLVT INVBUF_LVT INVBUF_SLVT OA_LVT OA_SLVT SIMPLE_LVT SIMPLE_SLVT
LIB_COPIES  := $(foreach corner,SS FF,$(foreach group,$(LIB_GROUPS), \
                 $(patsubst $(PLATFORM)/lib/NLDM/%.lib.gz,$(BUILD)/lib/%.lib, \
                   $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(corner)_nldm_*.lib.gz)))) \
               $(BUILD)/lib/fakeram_256x128_ff.lib $(BUILD)/lib/fakeram_256x64_ff.lib

libs: $(LIB_COPIES)

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# The fast corner reads the SRAM view under a second library name.
$(BUILD)/lib/%_ff.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '1s/^library($*)/library($*_ff)/' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

budgets:
	$(PYTHON) scripts/slice_budgets.py

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
detail_place: $(BUILD)/5_detail_place.odb
report:       $(BUILD)/stamps/6_report.done

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth.stamp
	@test -n "$(strip $(SLICE_RTL))" || { echo "no RTL in rtl/common or rtl/slice (set SLICE_RTL)"; exit 1; }
	$(call run_stage,1_synth,$(YOSYS) -c flow/slice/1_synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD_RUN) flow/slice/2_floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/3_pdn.stamp
	$(call run_stage,3_pdn,$(OPENROAD_RUN) flow/slice/3_pdn.tcl)

$(BUILD)/4_global_place.odb: $(BUILD)/stamps/4_global_place.stamp
	$(call run_stage,4_global_place,$(OPENROAD_RUN) flow/slice/4_global_place.tcl)

$(BUILD)/5_detail_place.odb: $(BUILD)/stamps/5_detail_place.stamp
	$(call run_stage,5_detail_place,$(OPENROAD_RUN) flow/slice/5_detail_place.tcl)

$(BUILD)/stamps/6_report.done: $(BUILD)/stamps/6_report.stamp
	$(call run_stage,6_report,RUN=$(RUN) $(OPENROAD_RUN) flow/slice/6_report.tcl)
	$(call run_stage,6_layout,$(OPENROAD) -no_init -no_splash -python -exit scripts/layout_png.py $(BUILD)/5_detail_place.odb $(ROOT)/runs/$(RUN).png 500)
	@touch $@

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

cts:          $(BUILD)/7_cts.odb
grt:          $(BUILD)/8_grt.odb
route:        $(BUILD)/9_route.odb
finish:       $(BUILD)/final.odb
gds:          $(BUILD)/final.gds
final-report: $(BUILD)/stamps/11_report.done
slice:        final-report gds

$(BUILD)/7_cts.odb: $(BUILD)/stamps/7_cts.stamp
	$(call run_stage,7_cts,$(OPENROAD_RUN) flow/slice/7_cts.tcl)

$(BUILD)/8_grt.odb: $(BUILD)/stamps/8_grt.stamp
	$(call run_stage,8_grt,$(OPENROAD_RUN) flow/slice/8_grt.tcl)

$(BUILD)/9_route.odb: $(BUILD)/stamps/9_route.stamp
	$(call run_stage,9_route,$(OPENROAD_RUN) flow/slice/9_route.tcl)

$(BUILD)/final.odb: $(BUILD)/stamps/10_finish.stamp
	$(call run_stage,10_finish,$(OPENROAD_RUN) flow/slice/10_finish.tcl)

# The DEF's folder is the reference for the LEF paths in the generated layer
# technology, so the GDS keeps its vias.
$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	    --reference-dir $(BUILD) \
	    --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	        $(PLATFORM)/lef/fakeram_256x64.lef
	$(call run_stage,9_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cc_slice \
	    -rd in_def=$(BUILD)/final.def -rd out_file=$(BUILD)/final.gds -rd seal_file= \
	    -rd in_files="$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/stamps/11_report.done: $(BUILD)/stamps/11_report.stamp
	$(call run_stage,11_report,RUN=$(RUN) $(OPENROAD_RUN) flow/slice/11_report.tcl)
	$(call run_stage,11_layout,$(OPENROAD) -no_init -no_splash -python -exit scripts/layout_png.py $(BUILD)/final.odb $(ROOT)/runs/$(RUN).png 500)
	@touch $@

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/4_global_place.odb

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro, an open supply, or a floorplan that leaves its settings.
# The tree stage runs again from the flow's placement in a folder of its own,
# whose path differs in length from the build's, and its database must equal
# the flow's byte for byte (scripts/same_database.sh; its bad case is make
# top-cts-repeat-bad).
SLICE_REPEAT := $(ROOT)/build/cc_slice_tree_repeat

.PHONY: slice-cts-repeat
slice-cts-repeat: $(BUILD)/7_cts.odb
	rm -rf $(SLICE_REPEAT)
	mkdir -p $(SLICE_REPEAT)/logs
	cp $(BUILD)/5_detail_place.odb $(SLICE_REPEAT)/5_detail_place.odb
	ln -s $(BUILD)/lib $(SLICE_REPEAT)/lib
	BUILD_DIR=$(SLICE_REPEAT) $(OPENROAD_RUN) flow/slice/7_cts.tcl > $(SLICE_REPEAT)/logs/7_cts.log 2>&1
	sh scripts/same_database.sh $(BUILD)/7_cts.odb $(SLICE_REPEAT)/7_cts.odb \
	    $(BUILD)/logs/7_cts.log $(SLICE_REPEAT)/logs/7_cts.log

ci-slice: $(BUILD)/4_global_place.odb
	$(PYTHON) scripts/slice_budgets.py --check
	$(call run_stage,ci_checks,CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) flow/slice/ci_checks.tcl)
	$(PYTHON) flow/slice/check_log.py $(BUILD)/logs/2_floorplan.log $(BUILD)/logs/3_pdn.log \
	    $(BUILD)/logs/4_global_place.log $(BUILD)/logs/ci_checks.log
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py

clean-slice:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/1_synth.v

FORCE:

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

include flow/top/top.mk
include flow/targets.mk
include flow/flat.mk
include flow/scan.mk
include flow/views.mk
include flow/integration.mk
include flow/pictures.mk
include flow/units.mk

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_OUT  := $(ROOT)/build/signoff
SIGNOFF_JOBS ?= 4
# --release for a release run of make signoff: the release bars at both levels
SIGNOFF_FLAGS ?=

.PHONY: test print-test-steps test-model test-settings test-xcheck test-balance test-bench test-bench-slice test-bench-top test-early

# The CI entry point: every step below must pass.
TEST_STEPS := test-model test-settings test-xcheck test-balance test-bench-slice test-bench-top flat-test ci-slice test-early

test: $(TEST_STEPS)

print-test-steps:
	@echo $(TEST_STEPS)

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# The settings files as the GDS, floorplan and target checks read them, with
# a nested list that the reader must refuse.
test-settings:
	$(PYTHON) -m pytest -q tests/test_settings.py

test-xcheck:
	scripts/xcheck.sh

# The slice clock pin balance of the top flow on a model of pins: the cases
# must end within the guard and at the optimum of an exhaustive search
# (tests/balance/optimum.py), and the bad one (bad_ff_only.tcl), which no
# choice of buffers can bring within the guard, must fail.
BALANCE_CASES := $(filter-out %/bad_ff_only.tcl,$(sort $(wildcard tests/cases/balance/*.tcl)))
test-balance:
	$(PYTHON) tests/balance/optimum.py $(BALANCE_CASES) > /tmp/balance_optima.txt
	BALANCE_CASES="$(BALANCE_CASES)" BALANCE_OPTIMA=/tmp/balance_optima.txt \
	    $(OPENROAD) -no_init -no_splash -exit tests/balance/balance_test.tcl
	@if BALANCE_CASES=tests/cases/balance/bad_ff_only.tcl $(OPENROAD) -no_init -no_splash -exit \
	    tests/balance/balance_test.tcl > /tmp/balance_bad.log 2>&1; then \
	    cat /tmp/balance_bad.log; echo "FAIL the bad case bad_ff_only passed"; exit 1; fi; \
	grep '^FAIL bad_ff_only' /tmp/balance_bad.log; echo "bad case bad_ff_only failed, as it must"

test-bench: test-bench-slice test-bench-top

test-bench-slice:
	$(SIGNOFF) run signoff/cc_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_slice

test-bench-top:
	$(SIGNOFF) run signoff/cc_top.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_top

# The slice is judged on its placed database, the top on its synthesised
# netlist, which CI does not place.
test-early: $(BUILD)/4_global_place.odb
	$(MAKE) top-synth top-views
	$(SIGNOFF) run signoff/cc_slice.toml --early $(BUILD)/4_global_place.odb --out $(SIGNOFF_OUT)/early_slice
	$(SIGNOFF) run signoff/cc_top.toml --early $(TOP_BUILD)/1_synth.v --out $(SIGNOFF_OUT)/early_top

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Every level from a clean checkout to GDS, the sign-off run of each, and the
# project's own checks. Each step runs even when an earlier one fails, and
# the target fails at the end if any did. Three steps run beside the
# critical path, each into a log of its own that is printed when it ends: the
# slice's sign-off beside the top flow (which needs only the slice's views),
# and the scan shift simulation and the repeat of both tree stages beside the
# top's sign-off (which reads neither).
# The top's sign-off waits for the slice's, whose run its levels check
# reads: where only the top's late stages rerun, the top flow ends first.
# The target checks and flat timing read sign-off's parasitics, so they come
# last.

define signoff_side
	( $(MAKE) $(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).rc ) &
endef

define signoff_join
	wait; \
	for step in $(1); do \
	    echo "=== make $$step (beside, log $(SIGNOFF_OUT)/$$step.log)"; \
	    cat $(SIGNOFF_OUT)/$$step.log; \
	    [ "$$(cat $(SIGNOFF_OUT)/$$step.rc 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done
endef

# Both tree stages run again from their placements and must give the flow's
# databases, beside the top's sign-off.
.PHONY: tree-repeat
tree-repeat:
	$(MAKE) slice-cts-repeat
	$(MAKE) top-cts-repeat
	$(MAKE) top-cts-repeat-bad

.PHONY: signoff signoff-slice signoff-top targets-signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/signoff-slice.rc $(SIGNOFF_OUT)/scan.rc $(SIGNOFF_OUT)/tree-repeat.rc; \
	failed=""; \
	echo "=== make slice top-views"; \
	{ $(MAKE) slice && $(MAKE) top-views; } || failed="$$failed slice"; \
	$(call signoff_side,signoff-slice) \
	echo "=== make top"; \
	$(MAKE) top || failed="$$failed top"; \
	$(call signoff_join,signoff-slice); \
	$(call signoff_side,scan) \
	$(call signoff_side,tree-repeat) \
	echo "=== make signoff-top"; \
	$(MAKE) signoff-top || failed="$$failed signoff-top"; \
	$(call signoff_join,scan tree-repeat); \
	for step in targets-signoff flat-timing; do \
	    echo "=== make $$step"; \
	    $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The target checks read the parasitics that sign-off extracted at SS and
# FF, and at TT for the top; a missing file fails them. Alone, 'make
# targets' estimates them from the placement.
targets-signoff:
	$(MAKE) targets \
	    TARGET_SLICE_SPEF_SS=$(SIGNOFF_OUT)/cc_slice/parasitics/SS.spef \
	    TARGET_SLICE_SPEF_FF=$(SIGNOFF_OUT)/cc_slice/parasitics/FF.spef \
	    TARGET_TOP_SPEF_SS=$(SIGNOFF_OUT)/cc_top/parasitics/SS.spef \
	    TARGET_TOP_SPEF_TT=$(SIGNOFF_OUT)/cc_top/parasitics/TT.spef \
	    TARGET_TOP_SPEF_FF=$(SIGNOFF_OUT)/cc_top/parasitics/FF.spef

signoff-slice: slice
	$(MAKE) top-views
	$(SIGNOFF) run signoff/cc_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cc_slice

signoff-top: top
	$(MAKE) top-views
	$(SIGNOFF) run signoff/cc_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/cc_top
