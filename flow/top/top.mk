# ==============================================================================
# top.mk
# cc_top implementation flow, synthesis to detailed placement
# ==============================================================================

TOP_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW      := $(TOP_ROOT)/flow
TOP_BUILD     := $(TOP_ROOT)/build/cc_top
SLICE_BUILD   := $(TOP_ROOT)/build/cc_slice
SLICE_VIEWS   := $(SLICE_BUILD)/views
TOP_RUNS      := $(TOP_ROOT)/runs/cc_top

TOP_TIME       = /usr/bin/time -f "%e" -o $(TOP_BUILD)/logs/$(notdir $(basename $@)).time
TOP_OPENROAD   = $(TOP_TIME) openroad -no_init -no_splash -exit -threads 4
TOP_ENV        = FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP_BUILD) ROOT_DIR=$(TOP_ROOT) \
                 SLICE_VIEWS=$(SLICE_VIEWS) SLICE_ODB=$(SLICE_ODB) RUNS_DIR=$(TOP_RUNS) TMPDIR=/tmp

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

TOP_RTL       := $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC       := $(TOP_ROOT)/sdc/cc_top.sdc
TOP_COMMON    := $(TOP_FLOW)/common/platform.tcl $(TOP_FLOW)/top/settings.tcl $(TOP_FLOW)/top/load.tcl

# Stages depend on content stamps of the repository's files, so a touched but
# unchanged file starts nothing.
TOP_STAMPS    := $(TOP_BUILD)/stamps
top_stamp      = $(patsubst $(TOP_ROOT)/%,$(TOP_STAMPS)/%.sha,$(1))

$(TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(TOP_ROOT)/$* | cmp -s - $@ || sha256sum $(TOP_ROOT)/$* > $@

.PHONY: FORCE
FORCE:
SLICE_LEF     := $(SLICE_VIEWS)/cc_slice.lef
SLICE_LIBS    := $(SLICE_VIEWS)/cc_slice_ss.lib $(SLICE_VIEWS)/cc_slice_ff.lib

# The slice's newest placed database; the provisional shell stands in until one exists.
SLICE_PLACED  := $(wildcard $(SLICE_BUILD)/final.odb) $(lastword $(sort $(wildcard $(SLICE_BUILD)/[4-9]_*.odb)))
SLICE_ODB     := $(firstword $(SLICE_PLACED) $(TOP_BUILD)/provisional/cc_slice.odb)

PLATFORM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIB_GZ    := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(foreach corner,SS FF,\
                   $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz))))
TOP_LIBS      := $(patsubst $(PLATFORM_LIB)/%.lib.gz,$(TOP_BUILD)/lib/%.lib,$(TOP_LIB_GZ)) \
                 $(TOP_BUILD)/lib/fakeram_256x128_ff.lib $(TOP_BUILD)/lib/fakeram_256x64_ff.lib

.PHONY: top top-synth top-floorplan top-pdn top-place top-detail top-report \
        top-views top-check top-clean

top: top-report

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-detail:    $(TOP_BUILD)/5_detail.odb
top-report:    $(TOP_BUILD)/6_report.stamp
top-views:     $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_VIEWS)/cc_slice_tt.lib

# ------------------------------------------------------------------------------
# Run-time Liberty copies
# ------------------------------------------------------------------------------

$(TOP_BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@

# The slice's SRAMs have one view, so the fast corner reads it under its own library name.
$(TOP_BUILD)/lib/fakeram_%_ff.lib: $(PLATFORM_LIB)/fakeram_%.lib
	@mkdir -p $(dir $@)
	sed -E '1,/^ *library *\(/s/^( *library *\()([^)]*)\)/\1\2_ff)/' $< > $@

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------

$(TOP_BUILD)/provisional/cc_slice.odb: $(call top_stamp,$(TOP_FLOW)/top/slice_shell.tcl $(TOP_COMMON)) $(TOP_LIBS)
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/slice_shell.tcl > $(TOP_BUILD)/provisional/slice_shell.log 2>&1

# One session a corner: with both corners loaded the fast view takes the slow clock-to-output.
$(SLICE_VIEWS)/cc_slice_%.lib: $(SLICE_ODB) $(call top_stamp,$(TOP_ROOT)/scripts/slice_views.tcl $(wildcard $(TOP_ROOT)/sdc/cc_slice.sdc)) $(TOP_LIBS)
	@mkdir -p $(SLICE_VIEWS) $(TOP_BUILD)/logs
	$(TOP_ENV) VIEW_CORNER=$* $(TOP_OPENROAD) $(TOP_ROOT)/scripts/slice_views.tcl \
	    > $(SLICE_VIEWS)/views_$*.log 2>&1

$(SLICE_LEF): $(SLICE_VIEWS)/cc_slice_ss.lib
	test -s $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(call top_stamp,$(TOP_FLOW)/top/1_synth.tcl $(TOP_FLOW)/top/scan_map.v $(TOP_RTL) $(TOP_COMMON)) \
                        $(SLICE_VIEWS)/cc_slice_ss.lib $(TOP_LIBS)
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_RTL="$(TOP_RTL)" $(TOP_TIME) yosys -q -l $(TOP_BUILD)/logs/1_synth.log -c $(TOP_FLOW)/top/1_synth.tcl

$(TOP_BUILD)/2_floorplan.odb: $(call top_stamp,$(TOP_FLOW)/top/2_floorplan.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/1_synth.v $(SLICE_LEF) $(SLICE_LIBS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/2_floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1

$(TOP_BUILD)/3_pdn.odb: $(call top_stamp,$(TOP_FLOW)/top/3_pdn.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/2_floorplan.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/3_pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1

$(TOP_BUILD)/4_place.odb: $(call top_stamp,$(TOP_FLOW)/top/4_place.tcl $(TOP_FLOW)/top/scan_chains.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/3_pdn.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/4_place.tcl > $(TOP_BUILD)/logs/4_place.log 2>&1

$(TOP_BUILD)/5_detail.odb: $(call top_stamp,$(TOP_FLOW)/top/5_detail.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/5_detail.tcl > $(TOP_BUILD)/logs/5_detail.log 2>&1

$(TOP_BUILD)/6_report.stamp: $(call top_stamp,$(TOP_FLOW)/top/6_report.tcl $(TOP_FLOW)/top/layout_png.py $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/5_detail.odb
	@mkdir -p $(TOP_RUNS)
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/6_report.tcl > $(TOP_BUILD)/logs/6_report.log 2>&1
	$(TOP_ENV) openroad -no_init -no_splash -exit -python $(TOP_FLOW)/top/layout_png.py \
	    $(TOP_BUILD)/5_detail.odb $(TOP_RUNS)/layout.png > $(TOP_BUILD)/reports/6_units.rpt 2>&1
	touch $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

top-check: $(TOP_BUILD)/5_detail.odb
	$(TOP_ENV) openroad -no_init -no_splash -exit -python $(TOP_ROOT)/scripts/check_top_floorplan.py $<

top-clean:
	rm -rf $(TOP_BUILD)
