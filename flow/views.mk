# ==============================================================================
# views.mk
# Hand-off views of cc_slice and cc_top
# ==============================================================================

VIEWS              := build/views
VIEWS_SLICE        := $(VIEWS)/cc_slice
VIEWS_TOP          := $(VIEWS)/cc_top
VIEWS_LOGS         := $(VIEWS)/logs
VIEWS_BAD          := /tmp/views/bad
VIEWS_CORNERS      := ss tt ff
VIEWS_MODES        := func shift

# The databases, streams and parasitics are named from the checkout's root,
# while the stage rules name them by absolute path. Make therefore takes them
# as plain files and never reruns a slice or top stage for the views.
VIEWS_cc_slice_DB  := build/cc_slice/final.odb
VIEWS_cc_top_DB    := build/cc_top/final.odb
VIEWS_SIGNOFF      := build/signoff

VIEWS_OPENROAD      = openroad -no_init -no_splash -exit -threads 4
VIEWS_ENV           = FLOW_DIR=$(ROOT)/flow BUILD_DIR=$(ROOT)/build/cc_top ROOT_DIR=$(ROOT) \
                      VIEWS_DIR=$(ROOT)/$(VIEWS) TMPDIR=/tmp

VIEWS_SLICE_FILES  := cc_slice.gds cc_slice.lef $(VIEWS_CORNERS:%=cc_slice_%.lib) cc_slice.v \
                      $(VIEWS_CORNERS:%=cc_slice_%.spef) $(VIEWS_MODES:%=cc_slice_%.sdc) cc_slice_budgets.toml
VIEWS_TOP_FILES    := cc_top.gds cc_top.v $(VIEWS_CORNERS:%=cc_top_%.spef) $(VIEWS_MODES:%=cc_top_%.sdc)
VIEWS_FILES        := $(VIEWS_SLICE_FILES:%=cc_slice/%) $(VIEWS_TOP_FILES:%=cc_top/%)

.PHONY: views views-check views-check-bad

views: $(VIEWS)/MANIFEST

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------

$(VIEWS_SLICE)/cc_slice.gds: build/cc_slice/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The Liberty views are written by the top flow's own script, one session a
# corner, and the slow session also writes the abstract LEF.
VIEWS_LIBERTY_INPUTS := $(VIEWS_cc_slice_DB) build/cc_slice/final.spef scripts/slice_views.tcl \
                        sdc/cc_slice.sdc sdc/cc_slice_budgets.tcl

define views_liberty
	@mkdir -p $(VIEWS_SLICE) $(VIEWS_LOGS)
	$(VIEWS_ENV) SIGNOFF_MODE=func VIEW_CORNER=$(1) SLICE_ODB=$(ROOT)/$(VIEWS_cc_slice_DB) \
	    SLICE_VIEWS=$(ROOT)/$(VIEWS_SLICE) $(VIEWS_OPENROAD) scripts/slice_views.tcl \
	    > $(VIEWS_LOGS)/cc_slice_$(1)_lib.log 2>&1 || { tail -5 $(VIEWS_LOGS)/cc_slice_$(1)_lib.log; exit 1; }
endef

$(VIEWS_SLICE)/cc_slice_ss.lib $(VIEWS_SLICE)/cc_slice.lef &: $(VIEWS_LIBERTY_INPUTS)
	$(call views_liberty,ss)

$(VIEWS_SLICE)/cc_slice_%.lib: $(VIEWS_LIBERTY_INPUTS)
	$(call views_liberty,$*)

$(VIEWS_SLICE)/cc_slice_budgets.toml: signoff/cc_slice_budgets.toml scripts/slice_budgets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/slice_budgets.py --check
	cp $< $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(VIEWS_TOP)/cc_top.gds: build/cc_top/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

define views_netlist
$(VIEWS)/$(1)/$(1).v: $(VIEWS_$(1)_DB) scripts/views_netlist.tcl
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	VIEW_DB=$(ROOT)/$(VIEWS_$(1)_DB) VIEW_NETLIST=$(ROOT)/$$@ $(VIEWS_OPENROAD) scripts/views_netlist.tcl \
	    > $(VIEWS_LOGS)/$(1)_netlist.log 2>&1 || { tail -5 $(VIEWS_LOGS)/$(1)_netlist.log; exit 1; }
endef
$(foreach level,cc_slice cc_top,$(eval $(call views_netlist,$(level))))

# Sign-off extracts from its own copy of the database, so the copy must still
# match the database before its parasitics are taken. The kit has one set of
# extraction rules, and the corners' files are alike.
define views_spef
$(VIEWS)/$(1)/$(1)_$(2).spef: $(VIEWS_SIGNOFF)/$(1)/parasitics/$(3).spef $(VIEWS_$(1)_DB)
	@mkdir -p $$(@D)
	@cmp -s $(VIEWS_SIGNOFF)/$(1)/layout/final.odb $(VIEWS_$(1)_DB) || \
	    { echo "$(VIEWS_SIGNOFF)/$(1) was run on another database than $(VIEWS_$(1)_DB)"; exit 1; }
	cp $$< $$@
endef
$(foreach level,cc_slice cc_top,$(foreach corner,SS TT FF, \
    $(eval $(call views_spef,$(level),$(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(corner)))),$(corner)))))

# Both SDC sessions read the slow and fast corners, as the report stages do,
# so the budgets count from the same reference register.
define views_sdc
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEWS_$(1)_DB) sdc/$(1).sdc scripts/views_sdc.tcl \
    $(VIEWS)/$(1)/$(1)_ss.spef $(VIEWS)/$(1)/$(1)_ff.spef $(2)
	@mkdir -p $$(@D) $(VIEWS_LOGS)
	$(VIEWS_ENV) VIEW_LEVEL=$(1) VIEW_MODE=$$* VIEW_DB=$(ROOT)/$(VIEWS_$(1)_DB) \
	    $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_LOGS)/$(1)_$$*_sdc.log 2>&1 || \
	    { tail -5 $(VIEWS_LOGS)/$(1)_$$*_sdc.log; exit 1; }
endef
$(eval $(call views_sdc,cc_slice,sdc/cc_slice_budgets.tcl))
$(eval $(call views_sdc,cc_top,$(VIEWS_SLICE)/cc_slice_ss.lib $(VIEWS_SLICE)/cc_slice_ff.lib))

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

$(VIEWS)/MANIFEST: $(VIEWS_FILES:%=$(VIEWS)/%) scripts/views_manifest.py
	$(PYTHON) scripts/views_manifest.py write $(VIEWS) $(VIEWS_FILES)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_ENV) PYTHON=$(PYTHON) PYTHON_EXE=$(PYTHON_EXE) scripts/views_check.sh

# The check reads the views as they stand and builds none of them.
views-check:
	$(VIEWS_CHECK) $(ROOT)/$(VIEWS) $(ROOT)/$(VIEWS_LOGS) $(VIEWS_FILES)

# A linked copy of the views without the top's slow SPEF must fail both the
# manifest and the top timing load.
views-check-bad:
	@test -f $(VIEWS)/MANIFEST || { echo "no $(VIEWS)/MANIFEST: run make views first"; exit 1; }
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp -rs $(ROOT)/$(VIEWS)/cc_slice $(ROOT)/$(VIEWS)/cc_top $(ROOT)/$(VIEWS)/MANIFEST $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/cc_top/cc_top_ss.spef
	@if $(VIEWS_CHECK) $(VIEWS_BAD) $(VIEWS_BAD)/logs $(VIEWS_FILES) > $(VIEWS_BAD)/check.log 2>&1; then \
	    tail -20 $(VIEWS_BAD)/check.log; echo "views-check passed with cc_top_ss.spef left out"; exit 1; fi
	@grep -q "^FAIL cc_top/cc_top_ss.spef missing" $(VIEWS_BAD)/check.log || \
	    { tail -20 $(VIEWS_BAD)/check.log; echo "views-check failed without naming cc_top_ss.spef"; exit 1; }
	@grep -q "^FAIL timing cc_top" $(VIEWS_BAD)/check.log || \
	    { tail -20 $(VIEWS_BAD)/check.log; echo "the cc_top timing load did not fail"; exit 1; }
	@grep "^FAIL" $(VIEWS_BAD)/check.log
	@echo "views-check failed the bad copy as expected"
