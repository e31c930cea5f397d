# ------------------------------------------------------------------
# Makefile
# Cloncurry-SUE build from netlist to layout
# ------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

BLOCK ?= sue_bank

include flow/flow.mk
-include flow/synth.mk

# ------------------------------------------------------------------
# Stages of one block
# ------------------------------------------------------------------

.PHONY: floorplan place groute views check_floorplan

floorplan: $(BUILD_DIR)/$(BLOCK)/$(FLOORPLAN_DB)
place:     $(BUILD_DIR)/$(BLOCK)/$(PLACE_DB)
groute:    $(BUILD_DIR)/$(BLOCK)/$(GROUTE_DB)
views:     $(BANK_VIEWS)

check_floorplan: $(BUILD_DIR)/$(BLOCK)/$(PLACE_DB)
	cd $(CURDIR) && BLOCK=$(BLOCK) CHECK_DB=$(BUILD_DIR)/$(BLOCK)/$(PLACE_DB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

.PHONY: bank top

bank: $(BUILD_DIR)/sue_bank/$(GROUTE_DB) $(BANK_VIEWS)
top:  $(BUILD_DIR)/sue_engine/$(GROUTE_DB)

ifeq ($(wildcard flow/synth.mk),)
.PHONY: synth
synth:
	@echo "synthesis rules (flow/synth.mk) are missing"; exit 1
endif

# ------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------

.PHONY: model bench signoff ci

model bench signoff ci:
	@echo "make $@: no recipe yet"; exit 1

.PHONY: help
help:
	@echo "targets: synth floorplan place groute views check_floorplan bank top model bench signoff ci"
	@echo "         BLOCK=sue_bank|sue_engine NUM_CORES=$(NUM_CORES)"
