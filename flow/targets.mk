# ==============================================================================
# targets.mk
# Target checks beside the sign-off run
# ==============================================================================

TARGET_ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TARGET_WORK          := $(TARGET_ROOT)/build/targets_work
TARGET_BAD           := $(TARGET_WORK)/bad
TARGET_CASES         := $(TARGET_ROOT)/tests/cases/targets
TARGET_SCRIPTS       := $(TARGET_ROOT)/scripts
TARGET_THREADS       := 2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

TARGET_SLICE_DB      ?= $(TARGET_ROOT)/build/cc_slice/final.odb
TARGET_TOP_DB        ?= $(TARGET_ROOT)/build/cc_top/final.odb
TARGET_FLOORPLAN_DB  ?= $(TARGET_ROOT)/build/cc_slice/3_pdn.odb
TARGET_SLICE_VIEWS   ?= $(TARGET_ROOT)/build/cc_slice/views
TARGET_SLICE_SDC     ?= $(TARGET_ROOT)/sdc/cc_slice.sdc
TARGET_TOP_SDC       ?= $(TARGET_ROOT)/sdc/cc_top.sdc

# Parasitics are estimated from the placement unless both SPEF files are given.
TARGET_SLICE_SPEF_SS ?=
TARGET_SLICE_SPEF_FF ?=
TARGET_TOP_SPEF_SS   ?=
TARGET_TOP_SPEF_TT   ?=
TARGET_TOP_SPEF_FF   ?=

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

TARGET_ODB       = openroad -no_init -no_splash -exit -threads $(TARGET_THREADS) -python
TARGET_STA       = openroad -no_init -no_splash -exit -threads $(TARGET_THREADS)
TARGET_SLICE_ENV = TMPDIR=/tmp FLOW_DIR=$(TARGET_ROOT)/flow BUILD_DIR=$(TARGET_ROOT)/build/cc_slice \
                   TARGET_LEVEL=cc_slice TARGET_DB=$(TARGET_SLICE_DB) TARGET_SDC=$(TARGET_SLICE_SDC) \
                   TARGET_SPEF_SS=$(TARGET_SLICE_SPEF_SS) TARGET_SPEF_FF=$(TARGET_SLICE_SPEF_FF)
TARGET_TOP_ENV   = TMPDIR=/tmp FLOW_DIR=$(TARGET_ROOT)/flow BUILD_DIR=$(TARGET_ROOT)/build/cc_top \
                   SLICE_VIEWS=$(TARGET_SLICE_VIEWS) \
                   TARGET_LEVEL=cc_top TARGET_DB=$(TARGET_TOP_DB) TARGET_SDC=$(TARGET_TOP_SDC) \
                   TARGET_SPEF_SS=$(TARGET_TOP_SPEF_SS) TARGET_SPEF_TT=$(TARGET_TOP_SPEF_TT) \
                   TARGET_SPEF_FF=$(TARGET_TOP_SPEF_FF)

# The Liberty warnings on output-pin timing groups are left out of the console.
define target_run
	@mkdir -p $(TARGET_WORK)/logs
	@$(2) > $(TARGET_WORK)/logs/$(1).log 2>&1; status=$$?; \
	grep -v -e 'WARNING STA-1212' -e 'INFO ORD-0030' $(TARGET_WORK)/logs/$(1).log; \
	echo "[$(1)] exit $$status, log $(TARGET_WORK)/logs/$(1).log"; exit $$status
endef

# A check on a bad input must fail, and with its own FAIL line rather than a crash.
define target_expect_failure
	@mkdir -p $(TARGET_WORK)/logs
	@if $(2) > $(TARGET_WORK)/logs/$(1).log 2>&1; then \
	    tail -20 $(TARGET_WORK)/logs/$(1).log; echo "[$(1)] passed on a bad input"; exit 1; \
	fi; \
	if ! grep -q -F -- "$(3)" $(TARGET_WORK)/logs/$(1).log; then \
	    tail -20 $(TARGET_WORK)/logs/$(1).log; echo "[$(1)] failed without \"$(3)\""; exit 1; \
	fi; \
	grep -F -- "FAIL" $(TARGET_WORK)/logs/$(1).log; echo "[$(1)] failed as expected"
endef

.PHONY: targets targets-fail targets-bad-inputs \
        target-slvt-slice target-slvt-top target-utilisation target-channels \
        target-pins-slice target-pins-top target-orientation-slice target-orientation-top \
        target-clock-ports target-clock-slew-slice target-clock-slew-top \
        target-slvt-fails target-utilisation-fails target-channels-fails \
        target-pins-slice-fails target-pins-top-fails target-orientation-slice-fails \
        target-orientation-top-fails target-clock-ports-fails target-clock-slew-fails

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

targets: target-slvt-slice target-slvt-top target-utilisation target-channels \
         target-pins-slice target-pins-top target-orientation-slice target-orientation-top \
         target-clock-ports target-clock-slew-slice target-clock-slew-top

target-slvt-slice:
	$(call target_run,slvt_slice,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_slvt.py $(TARGET_SLICE_DB))

target-slvt-top:
	$(call target_run,slvt_top,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_slvt.py $(TARGET_TOP_DB))

target-utilisation:
	$(call target_run,utilisation,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_utilisation.py $(TARGET_FLOORPLAN_DB))

target-channels:
	$(call target_run,channels,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_channels.py $(TARGET_TOP_DB))

target-pins-slice:
	$(call target_run,pins_slice,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_pins.py $(TARGET_SLICE_DB))

target-pins-top:
	$(call target_run,pins_top,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_pins.py $(TARGET_TOP_DB))

target-orientation-slice:
	$(call target_run,orientation_slice,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_orientation.py $(TARGET_SLICE_DB))

target-orientation-top:
	$(call target_run,orientation_top,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_orientation.py $(TARGET_TOP_DB))

target-clock-ports: | $(TOP_LIBS)
	$(call target_run,clock_ports,$(TARGET_TOP_ENV) $(TARGET_STA) $(TARGET_SCRIPTS)/check_targets_clock_ports.tcl)

target-clock-slew-slice: | libs
	$(call target_run,clock_slew_slice,$(TARGET_SLICE_ENV) $(TARGET_STA) $(TARGET_SCRIPTS)/check_targets_clock_slew.tcl)

target-clock-slew-top: | $(TOP_LIBS)
	$(call target_run,clock_slew_top,$(TARGET_TOP_ENV) $(TARGET_STA) $(TARGET_SCRIPTS)/check_targets_clock_slew.tcl)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

targets-fail: target-slvt-fails target-utilisation-fails target-channels-fails \
              target-pins-slice-fails target-pins-top-fails target-orientation-slice-fails \
              target-orientation-top-fails target-clock-ports-fails target-clock-slew-fails

# Remade from the current inputs on every run.
targets-bad-inputs:
	@mkdir -p $(TARGET_WORK)/logs
	$(TARGET_ODB) $(TARGET_CASES)/make_bad.py $(TARGET_SLICE_DB) $(TARGET_FLOORPLAN_DB) $(TARGET_TOP_DB) \
	    $(TARGET_SLICE_VIEWS) $(TARGET_BAD) > $(TARGET_WORK)/logs/bad_inputs.log 2>&1 \
	    || { cat $(TARGET_WORK)/logs/bad_inputs.log; exit 1; }

target-slvt-fails: targets-bad-inputs
	$(call target_expect_failure,slvt_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_slvt.py \
	    $(TARGET_BAD)/slice_slvt.odb,FAIL SLVT share)

target-utilisation-fails: targets-bad-inputs
	$(call target_expect_failure,utilisation_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_utilisation.py \
	    $(TARGET_BAD)/slice_wide.odb,FAIL utilisation)

target-channels-fails: targets-bad-inputs
	$(call target_expect_failure,channels_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_channels.py \
	    $(TARGET_BAD)/top_channel.odb,FAIL channel at)

target-pins-slice-fails: targets-bad-inputs
	$(call target_expect_failure,pins_slice_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_pins.py \
	    $(TARGET_BAD)/slice_pins.odb,FAIL bus upd_data is split)

target-pins-top-fails: targets-bad-inputs
	$(call target_expect_failure,pins_top_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_pins.py \
	    $(TARGET_BAD)/top_pins.odb,FAIL u_slice3)

target-orientation-slice-fails: targets-bad-inputs
	$(call target_expect_failure,orientation_slice_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_orientation.py \
	    $(TARGET_BAD)/slice_orientation.odb,u_macro is R0)

target-orientation-top-fails: targets-bad-inputs
	$(call target_expect_failure,orientation_top_fails,$(TARGET_ODB) $(TARGET_SCRIPTS)/check_targets_orientation.py \
	    $(TARGET_BAD)/top_orientation.odb,FAIL u_slice1 is R0)

target-clock-ports-fails: targets-bad-inputs | $(TOP_LIBS)
	$(call target_expect_failure,clock_ports_fails,$(TARGET_TOP_ENV) SLICE_VIEWS=$(TARGET_BAD)/views \
	    $(TARGET_STA) $(TARGET_SCRIPTS)/check_targets_clock_ports.tcl,_clock_tree_path on core_clk)

target-clock-slew-fails: | $(TOP_LIBS)
	$(call target_expect_failure,clock_slew_fails,$(TARGET_TOP_ENV) TARGET_SDC=$(TARGET_CASES)/clock_slew_limit.sdc \
	    $(TARGET_STA) $(TARGET_SCRIPTS)/check_targets_clock_slew.tcl,above the SDC limit)
