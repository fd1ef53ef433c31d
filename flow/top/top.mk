# ==============================================================================
# top.mk
# cc_top implementation flow, synthesis to GDS
# ==============================================================================

# Expanded here, while this file is the last one read.
TOP_ROOT      := $(or $(TOP_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
TOP_FLOW      := $(TOP_ROOT)/flow
TOP_BUILD     := $(TOP_ROOT)/build/cc_top
SLICE_BUILD   := $(TOP_ROOT)/build/cc_slice
SLICE_VIEWS   := $(SLICE_BUILD)/views
TOP_RUNS      := $(TOP_ROOT)/runs/cc_top

TOP_TIME       = /usr/bin/time -f "%e" -o $(TOP_BUILD)/logs/$(notdir $(basename $@)).time
TOP_OPENROAD   = $(TOP_TIME) openroad -no_init -no_splash -exit -threads 8
TOP_ENV        = FLOW_DIR=$(TOP_FLOW) BUILD_DIR=$(TOP_BUILD) ROOT_DIR=$(TOP_ROOT) \
                 SLICE_VIEWS=$(SLICE_VIEWS) SLICE_ODB=$(SLICE_ODB) RUNS_DIR=$(TOP_RUNS) TMPDIR=/tmp

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

TOP_RTL       := $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC       := $(TOP_ROOT)/sdc/cc_top.sdc
TOP_COMMON    := $(TOP_FLOW)/common/platform.tcl $(TOP_FLOW)/top/settings.tcl $(TOP_FLOW)/top/load.tcl

# Stages depend on content stamps of the repository's files, named from the
# checkout's root, so a touched but unchanged file starts nothing, nor does a
# clone in another folder.
TOP_STAMPS    := $(TOP_BUILD)/stamps
top_stamp      = $(patsubst $(TOP_ROOT)/%,$(TOP_STAMPS)/%.sha,$(1))

$(TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@cd $(TOP_ROOT) && { sha256sum $* | cmp -s - $@ || sha256sum $* > $@; }

.PHONY: FORCE
FORCE:
SLICE_LEF     := $(SLICE_VIEWS)/cc_slice.lef
SLICE_LIBS    := $(SLICE_VIEWS)/cc_slice_ss.lib $(SLICE_VIEWS)/cc_slice_ff.lib

# The slice's newest placed database; the provisional shell stands in until one exists.
SLICE_PLACED  := $(wildcard $(SLICE_BUILD)/final.odb) $(lastword $(sort $(wildcard $(SLICE_BUILD)/[4-9]_*.odb)))
SLICE_ODB     := $(firstword $(SLICE_PLACED) $(TOP_BUILD)/provisional/cc_slice.odb)

PLATFORM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIB_GZ    := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,\
                   $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz))))
TOP_LIBS      := $(patsubst $(PLATFORM_LIB)/%.lib.gz,$(TOP_BUILD)/lib/%.lib,$(TOP_LIB_GZ)) \
                 $(TOP_BUILD)/lib/fakeram_256x128_ff.lib $(TOP_BUILD)/lib/fakeram_256x64_ff.lib

.PHONY: top top-synth top-floorplan top-pdn top-place top-detail top-cts top-grt top-route \
        top-eco top-gds top-gds-scratch top-report top-views top-check top-gds-check-bad top-clean

top: top-report top-gds

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-detail:    $(TOP_BUILD)/5_detail.odb
top-cts:       $(TOP_BUILD)/6_cts.odb
top-grt:       $(TOP_BUILD)/7_grt.odb
top-route:     $(TOP_BUILD)/7_route.odb
top-eco:       $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-report:    $(TOP_BUILD)/8_report.stamp
top-views:     $(SLICE_LEF) $(SLICE_LIBS) $(SLICE_VIEWS)/cc_slice_tt.lib $(SLICE_VIEWS)/cc_slice.v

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

# Hand-off netlist of the slice
$(SLICE_VIEWS)/cc_slice.v: $(SLICE_ODB) $(call top_stamp,$(TOP_ROOT)/scripts/slice_netlist.tcl)
	@mkdir -p $(SLICE_VIEWS)
	$(TOP_ENV) openroad -no_init -no_splash -exit $(TOP_ROOT)/scripts/slice_netlist.tcl > $(SLICE_VIEWS)/netlist.log 2>&1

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

$(TOP_BUILD)/6_cts.odb: $(call top_stamp,$(TOP_FLOW)/top/6_cts.tcl $(TOP_FLOW)/common/clock_balance.tcl $(TOP_FLOW)/common/block_pins.tcl $(TOP_FLOW)/common/mirror.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/5_detail.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/6_cts.tcl > $(TOP_BUILD)/logs/6_cts.log 2>&1

$(TOP_BUILD)/7_grt.odb: $(call top_stamp,$(TOP_FLOW)/top/7_grt.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/6_cts.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/7_grt.tcl > $(TOP_BUILD)/logs/7_grt.log 2>&1

$(TOP_BUILD)/7_route.odb: $(call top_stamp,$(TOP_FLOW)/top/7_route.tcl $(TOP_SDC) $(TOP_COMMON)) \
    $(TOP_BUILD)/7_grt.odb
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/top/7_route.tcl > $(TOP_BUILD)/logs/7_route.log 2>&1

# The ECO stage runs three times on the routed top. Each round routes only
# the nets it changed and writes its database, DEF, netlist and parasitics
# together. The rail-end stage then moves clock cells off the ends of the
# rails beyond the grid's last via and writes the final ones.
TOP_ECO_INPUTS := $(TOP_FLOW)/top/7_eco.tcl $(TOP_FLOW)/top/7_eco_route.tcl $(TOP_FLOW)/top/eco_report.tcl \
                  $(TOP_FLOW)/top/eco_load.tcl \
                  $(TOP_FLOW)/top/eco_settings.tcl \
                  $(TOP_FLOW)/top/eco_retry.sh \
                  $(TOP_FLOW)/common/clock_balance.tcl $(TOP_FLOW)/common/block_pins.tcl $(TOP_SDC) $(TOP_COMMON)

# Each round routes only its changed nets. A stop on DRT-1231 leaves the
# database before routing, which each retry routes again in a new session
# with the wires around the named pin destroyed.
define top_eco_round
	$(TOP_ENV) ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
	    $(TOP_OPENROAD) $(TOP_FLOW)/top/7_eco.tcl > $(TOP_BUILD)/logs/7_eco_$(1).log 2>&1 || \
	$(TOP_ENV) ECO_ROUND=$(1) ECO_OUTPUT=$(3) LOGS=$(TOP_BUILD)/logs OPENROAD="$(TOP_OPENROAD)" \
	    sh $(TOP_FLOW)/top/eco_retry.sh
endef

$(TOP_BUILD)/7_eco_1.odb: $(call top_stamp,$(TOP_ECO_INPUTS)) $(TOP_BUILD)/7_route.odb
	$(call top_eco_round,1,7_route,7_eco_1)

$(TOP_BUILD)/7_eco_2.odb: $(call top_stamp,$(TOP_ECO_INPUTS)) $(TOP_BUILD)/7_eco_1.odb
	$(call top_eco_round,2,7_eco_1,7_eco_2)

$(TOP_BUILD)/7_eco_3.odb: $(call top_stamp,$(TOP_ECO_INPUTS)) $(TOP_BUILD)/7_eco_2.odb
	$(call top_eco_round,3,7_eco_2,7_eco_3)

# The rail-end stage has its own log name for the retry script, and routes
# the nets of the cells it moved as the rounds do.
$(TOP_BUILD)/final.odb: $(call top_stamp,$(TOP_FLOW)/top/7_rail_ends.tcl $(TOP_ECO_INPUTS)) $(TOP_BUILD)/7_eco_3.odb
	$(TOP_ENV) ECO_ROUND=rails ECO_INPUT=7_eco_3 ECO_OUTPUT=final \
	    $(TOP_OPENROAD) $(TOP_FLOW)/top/7_rail_ends.tcl > $(TOP_BUILD)/logs/7_eco_rails.log 2>&1 || \
	$(TOP_ENV) ECO_ROUND=rails ECO_OUTPUT=final LOGS=$(TOP_BUILD)/logs OPENROAD="$(TOP_OPENROAD)" \
	    sh $(TOP_FLOW)/top/eco_retry.sh

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb
	test -s $@

# The report reads the typical corner too, for the slice clock spread.
$(TOP_BUILD)/8_report.stamp: $(call top_stamp,$(TOP_FLOW)/top/8_report.tcl $(TOP_FLOW)/top/layout_png.py $(TOP_SDC) $(TOP_COMMON) \
    $(TOP_FLOW)/common/clock_balance.tcl $(TOP_FLOW)/common/block_pins.tcl) $(TOP_BUILD)/final.odb $(SLICE_VIEWS)/cc_slice_tt.lib
	@mkdir -p $(TOP_RUNS)
	$(TOP_ENV) TOP_CORNERS="ss tt ff" $(TOP_OPENROAD) $(TOP_FLOW)/top/8_report.tcl > $(TOP_BUILD)/logs/8_report.log 2>&1
	$(TOP_ENV) openroad -no_init -no_splash -exit -python $(TOP_FLOW)/top/layout_png.py \
	    $(TOP_BUILD)/final.odb $(TOP_RUNS)/layout.png > $(TOP_BUILD)/reports/8_units.rpt 2>&1
	touch $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout resolves the LEF paths of a .lyt from the DEF's folder, and without
# them the vias stream empty with only a warning. The run-time copy therefore
# names its LEFs relative to the build folder that holds the DEF.
TOP_LYT       := $(TOP_BUILD)/gds/cc_top.lyt
TOP_LYT_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(SLICE_LEF)
TOP_CELL_GDS  := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_GDS     := $(SLICE_BUILD)/final.gds
TOP_GDS_CHECK := $(PYTHON_EXE) $(TOP_FLOW)/top/check_gds.py
top_stream     = klayout -zz -rd design_name=cc_top -rd in_def=$(1) -rd in_files="$(2)" \
                 -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_LYT) -rd out_file=$(3) \
                 -r $(FLOW_HOME)/util/def2stream.py

$(TOP_LYT): $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TOP_LYT_LEFS)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_LYT_LEFS) --reference-dir $(TOP_BUILD)

# The slice GDS is taken as it stands. It is no prerequisite, because the
# root Makefile would then rebuild the slice from here. The kit has no layout
# for the slice's fakeram SRAMs, so they may stream empty.
$(TOP_BUILD)/final.gds: $(call top_stamp,$(TOP_FLOW)/top/check_gds.py $(TOP_ROOT)/scripts/flow_settings.py $(TOP_FLOW)/top/settings.tcl) \
    $(TOP_BUILD)/final.def $(TOP_LYT)
	@test -s $(SLICE_GDS) || { echo "no $(SLICE_GDS): use top-gds-scratch until the slice has its GDS"; exit 1; }
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	GDS_ALLOW_EMPTY='fakeram_.*' $(call top_stream,$(TOP_BUILD)/final.def,$(TOP_CELL_GDS) $(SLICE_GDS),$@) \
	    > $(TOP_BUILD)/logs/8_gds.log 2>&1
	$(TOP_GDS_CHECK) $@ > $(TOP_BUILD)/reports/8_gds_check.rpt 2>&1 || { cat $(TOP_BUILD)/reports/8_gds_check.rpt; exit 1; }

# Until the slice has its own GDS, the top streams without it under a scratch
# name, and its slice cells stay empty.
top-gds-scratch: $(TOP_BUILD)/final.def $(TOP_LYT)
	@mkdir -p $(TOP_BUILD)/scratch $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	GDS_ALLOW_EMPTY=$(notdir $(basename $(SLICE_LEF))) \
	    $(call top_stream,$<,$(TOP_CELL_GDS),$(TOP_BUILD)/scratch/cc_top_noslice.gds) \
	    > $(TOP_BUILD)/logs/8_gds_scratch.log 2>&1
	$(TOP_GDS_CHECK) $(TOP_BUILD)/scratch/cc_top_noslice.gds --slice-empty-ok \
	    > $(TOP_BUILD)/reports/8_gds_scratch_check.rpt 2>&1 || { cat $(TOP_BUILD)/reports/8_gds_scratch_check.rpt; exit 1; }

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

top-check: $(TOP_BUILD)/5_detail.odb
	$(TOP_ENV) openroad -no_init -no_splash -exit -python $(TOP_ROOT)/scripts/check_top_floorplan.py $<

# A DEF with routing but no via and no slice must fail the GDS check.
top-gds-check-bad: $(TOP_LYT)
	@mkdir -p $(TOP_BUILD)/scratch
	$(call top_stream,$(TOP_ROOT)/tests/cases/top_gds/gds_no_vias.def,,$(TOP_BUILD)/scratch/gds_no_vias.gds) \
	    > $(TOP_BUILD)/scratch/gds_no_vias.log 2>&1
	if $(TOP_GDS_CHECK) $(TOP_BUILD)/scratch/gds_no_vias.gds > $(TOP_BUILD)/scratch/gds_no_vias.rpt 2>&1; then \
	    echo "check_gds.py passed a GDS without vias"; exit 1; fi
	grep -q "^FAIL V1 " $(TOP_BUILD)/scratch/gds_no_vias.rpt
	grep -q "^FAIL cc_slice placed 0 times" $(TOP_BUILD)/scratch/gds_no_vias.rpt
	@echo "check_gds.py failed the bad case as expected"

top-clean:
	rm -rf $(TOP_BUILD)

# ------------------------------------------------------------------------------
# Repeat of the tree stage
# ------------------------------------------------------------------------------

# The tree stage runs again from the flow's placement in a folder of its own,
# whose path differs in length from the build's, and its database must equal
# the flow's byte for byte. top-cts-repeat-bad feeds the comparison a copy of
# the flow's database with one cell mirrored, which must fail it. Its
# commands are not echoed, so that the expected FAIL line of the comparison
# shows in no log.
TOP_REPEAT    := $(TOP_ROOT)/build/cc_top_tree_repeat
TOP_SAME_DB    = sh $(TOP_ROOT)/scripts/same_database.sh

.PHONY: top-cts-repeat top-cts-repeat-bad

top-cts-repeat: $(TOP_BUILD)/6_cts.odb
	rm -rf $(TOP_REPEAT)
	mkdir -p $(TOP_REPEAT)/logs
	cp $(TOP_BUILD)/5_detail.odb $(TOP_REPEAT)/5_detail.odb
	ln -s $(TOP_BUILD)/lib $(TOP_REPEAT)/lib
	$(TOP_ENV) BUILD_DIR=$(TOP_REPEAT) $(TOP_OPENROAD) $(TOP_FLOW)/top/6_cts.tcl > $(TOP_REPEAT)/logs/6_cts.log 2>&1
	$(TOP_SAME_DB) $(TOP_BUILD)/6_cts.odb $(TOP_REPEAT)/6_cts.odb $(TOP_BUILD)/logs/6_cts.log $(TOP_REPEAT)/logs/6_cts.log

top-cts-repeat-bad: $(TOP_BUILD)/6_cts.odb
	@mkdir -p $(TOP_BUILD)/scratch
	DB_IN=$< DB_OUT=$(TOP_BUILD)/scratch/6_cts_one_mirrored.odb openroad -no_init -no_splash -exit \
	    $(TOP_ROOT)/tests/cases/top_repeat/mirror_one.tcl > $(TOP_BUILD)/scratch/mirror_one.log 2>&1 \
	    || { cat $(TOP_BUILD)/scratch/mirror_one.log; exit 1; }
	@if $(TOP_SAME_DB) $< $(TOP_BUILD)/scratch/6_cts_one_mirrored.odb > $(TOP_BUILD)/scratch/same_database.log 2>&1; then \
	    cat $(TOP_BUILD)/scratch/same_database.log; echo "same_database.sh passed databases that differ"; exit 1; fi
	@grep -q "^FAIL databases differ" $(TOP_BUILD)/scratch/same_database.log \
	    || { cat $(TOP_BUILD)/scratch/same_database.log; echo "same_database.sh failed without its FAIL line"; exit 1; }
	@echo "same_database.sh failed the copy with one cell mirrored, as expected"
