# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels and their release record
# ------------------------------------------------------------------

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift mbist

# $(call handoff_files,block)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1), .gds .lef .v .spef _pins.rst \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ------------------------------------------------------------------
# Steps shared by both levels
# ------------------------------------------------------------------

# $(call handoff_common,block)
define handoff_common
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp -f $(BUILD_DIR)/$(1)/6_final.gds  $(HANDOFF_DIR)/$(1)/$(1).gds
	cp -f $(BUILD_DIR)/$(1)/6_final.v    $(HANDOFF_DIR)/$(1)/$(1).v
	cp -f $(BUILD_DIR)/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	$(call run_stage,$(1),handoff_sdc_func,handoff_sdc.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff_sdc_shift,handoff_sdc.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/$(1))
	$(call run_stage,$(1),handoff_sdc_mbist,handoff_sdc.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/$(1))
	cd $(CURDIR) && BLOCK=$(1) PIN_DB=$(BUILD_DIR)/$(1)/$(FINAL_DB) PIN_TABLE=$(HANDOFF_DIR)/$(1)/$(1)_pins.rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_table.tcl
endef

# Size, checksum and commit of each file, written once all are in place.
# A working tree that differs from its commit is marked dirty.
# $(call handoff_record,block)
define handoff_record
	@cd $(CURDIR) && commit=$$(git rev-parse --short=7 HEAD) && \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi && \
	for file in $(patsubst $(HANDOFF_DIR)/%,%,$(call handoff_files,$(1))); do \
	  path=$(HANDOFF_DIR)/$$file; \
	  printf '%-34s %11d  %s  %s\n' $$file $$(stat -c %s $$path) $$(sha256sum $$path | cut -d' ' -f1) $$commit; \
	done > $(HANDOFF_DIR)/$(1)/record.partial
	mv -f $(HANDOFF_DIR)/$(1)/record.partial $(HANDOFF_DIR)/$(1)/record.txt
endef

# ------------------------------------------------------------------
# Bank
# ------------------------------------------------------------------

# The bank's abstract and timing views are those that the top was built
# against, copied from the flow's own views.
$(BUILD_DIR)/sue_bank/stamps/handoff: $(BUILD_DIR)/sue_bank/$(FINAL_DB) FORCE
	$(call write_stamp,$(BUILD_DIR)/sue_bank/stamps/final $(BUILD_DIR)/sue_bank/stamps/views \
	  scripts/pin_table.tcl $(call stamp_inputs,sue_bank,handoff_sdc.tcl))

$(call handoff_files,sue_bank) $(HANDOFF_DIR)/sue_bank/record.txt &: $(BUILD_DIR)/sue_bank/stamps/handoff \
    $(BUILD_DIR)/sue_bank/6_final.gds $(BUILD_DIR)/sue_bank/6_final.v $(BUILD_DIR)/sue_bank/6_final.spef $(BANK_VIEWS)
	$(call handoff_common,sue_bank)
	cp -f $(BANK_VIEWS) $(HANDOFF_DIR)/sue_bank/
	$(call handoff_record,sue_bank)

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

# The top's views are written from its routed database with its own
# parasitics and the banks' views of the same corner.
$(BUILD_DIR)/sue_engine/stamps/handoff: $(BUILD_DIR)/sue_engine/$(FINAL_DB) FORCE
	$(call write_stamp,$(BUILD_DIR)/sue_engine/stamps/final $(BUILD_DIR)/sue_bank/stamps/views \
	  scripts/pin_table.tcl flow/stages/handoff_views.tcl $(SDC_DIR)/handoff/sue_engine_views.sdc \
	  $(call stamp_inputs,sue_engine,handoff_sdc.tcl))

$(call handoff_files,sue_engine) $(HANDOFF_DIR)/sue_engine/record.txt &: $(BUILD_DIR)/sue_engine/stamps/handoff \
    $(BUILD_DIR)/sue_engine/6_final.gds $(BUILD_DIR)/sue_engine/6_final.v $(BUILD_DIR)/sue_engine/6_final.spef $(BANK_VIEWS)
	$(call handoff_common,sue_engine)
	$(call run_stage,sue_engine,handoff_views_slow,handoff_views.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/sue_engine)
	$(call run_stage,sue_engine,handoff_views_typical,handoff_views.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/sue_engine)
	$(call run_stage,sue_engine,handoff_views_fast,handoff_views.tcl,HANDOFF_DIR=$(HANDOFF_DIR)/sue_engine)
	$(call handoff_record,sue_engine)

# ------------------------------------------------------------------
# Release record and pin tables
# ------------------------------------------------------------------

.PHONY: handoff pins

handoff: $(HANDOFF_DIR)/release.txt

$(HANDOFF_DIR)/release.txt: $(HANDOFF_DIR)/sue_bank/record.txt $(HANDOFF_DIR)/sue_engine/record.txt
	{ echo "# Cloncurry-SUE hand-off views: file, bytes, sha256, commit"; cat $^; } > $@.partial
	mv -f $@.partial $@
	@cat $@

# The committed table doc/pins_BLOCK.rst, from the level's final database.
pins: $(BUILD_DIR)/$(BLOCK)/$(FINAL_DB)
	cd $(CURDIR) && BLOCK=$(BLOCK) PIN_DB=$(BUILD_DIR)/$(BLOCK)/$(FINAL_DB) PIN_TABLE=doc/pins_$(BLOCK).rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pin_table.tcl
