# ==============================================================================
# pictures.mk
# Unit pictures of the top and slice databases
# ==============================================================================

PICTURES_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURES_DIR         ?= $(PICTURES_ROOT)/build/pictures
PICTURES_TOP_DB      ?= $(PICTURES_ROOT)/build/cc_top/final.odb
PICTURES_SLICE_DB    ?= $(PICTURES_ROOT)/build/cc_slice/final.odb
PICTURES_UNPLACED_DB ?= $(PICTURES_ROOT)/build/cc_slice/2_floorplan.odb
PICTURES_WIDTH       ?= 1200
PICTURES_BAD         := /tmp/unit_pictures_bad

PICTURES_DRAW         = openroad -python -no_init -no_splash -exit -threads 2 $(PICTURES_ROOT)/scripts/unit_png.py

.PHONY: unit-pictures unit-pictures-bad

# The databases are taken as plain files, so drawing never reruns a stage.
unit-pictures:
	@mkdir -p $(PICTURES_DIR)
	$(PICTURES_DRAW) $(PICTURES_TOP_DB) $(PICTURES_DIR)/cc_top_units.png $(PICTURES_WIDTH)
	$(PICTURES_DRAW) $(PICTURES_SLICE_DB) $(PICTURES_DIR)/cc_slice_units.png $(PICTURES_WIDTH)

# ------------------------------------------------------------------------------
# Failure check
# ------------------------------------------------------------------------------

define pictures_refuse
	@if $(PICTURES_DRAW) $(1) $(PICTURES_BAD)/picture.png > $(PICTURES_BAD)/draw.log 2>&1; then \
	    echo "unit_png.py drew $(1)"; exit 1; fi
	@grep -q "$(2)" $(PICTURES_BAD)/draw.log || \
	    { tail -5 $(PICTURES_BAD)/draw.log; echo "unit_png.py failed on $(1) without \"$(2)\""; exit 1; }
	@grep "^unit_png.py:" $(PICTURES_BAD)/draw.log
endef

unit-pictures-bad:
	rm -rf $(PICTURES_BAD)
	mkdir -p $(PICTURES_BAD)
	$(call pictures_refuse,$(PICTURES_BAD)/missing.odb,no database at)
	$(call pictures_refuse,$(PICTURES_ROOT)/tests/cases/unit_png/not_a_database.odb,is not an OpenDB database)
	$(call pictures_refuse,$(PICTURES_UNPLACED_DB),has no placed standard cells)
	@test ! -e $(PICTURES_BAD)/picture.png || { echo "a picture was written from a bad input"; exit 1; }
	@echo "unit_png.py refused every bad input"
