# ------------------------------------------------------------------
# flow.mk
# Stage rules of the physical flow
# ------------------------------------------------------------------

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD     ?= openroad
NUM_CORES    ?= 4
BUILD_DIR    ?= build
SDC_DIR      ?= constraints
SCAN_TCL     ?= flow/lib/scan.tcl

export PLATFORM_DIR NUM_CORES BUILD_DIR SDC_DIR SCAN_TCL

# ------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------

SYNTH_NETLIST = 1_synth.v
FLOORPLAN_DB  = 2_floorplan.odb
PLACE_DB      = 3_place.odb
GROUTE_DB     = 3_groute.odb
CTS_DB        = 4_cts.odb
ROUTE_DB      = 5_route.odb
FINAL_DB      = 6_final.odb

BANK_VIEWS = $(BUILD_DIR)/sue_bank/views/sue_bank.lef \
             $(BUILD_DIR)/sue_bank/views/sue_bank_slow.lib \
             $(BUILD_DIR)/sue_bank/views/sue_bank_typical.lib \
             $(BUILD_DIR)/sue_bank/views/sue_bank_fast.lib

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on dates alone:
# the checkout is laid anew while build/ survives. A stamp holds the hash
# of a stage's scripts, settings, constraints and the stamp of the stage
# before it, and is replaced only when that hash differs.
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))

# $(call stamp_inputs,block,stage script)
stamp_inputs = $(FLOW_LIB) flow/flow.mk flow/stages/$(2) \
               $(sort $(wildcard flow/$(1)/*.tcl)) \
               $(sort $(wildcard $(SDC_DIR)/$(1)/*.sdc $(SDC_DIR)/common/*.sdc))

define write_stamp
	@mkdir -p $(@D)
	@{ echo "$(PLATFORM_DIR)"; sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed inputs: $@"; fi
endef

# $(call run_stage,block,stage,script,environment,options)
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	cd $(CURDIR) && BLOCK=$(1) STAGE=$(2) $(4) $(OPENROAD) -no_init -no_splash -exit $(5) \
	  flow/stages/$(3) 2>&1 | tee $(BUILD_DIR)/$(1)/logs/$(2).log
endef

# Global route runs in an offscreen GUI session, which alone can draw the
# congestion map.
GUI_SESSION = QT_QPA_PLATFORM=offscreen

# ------------------------------------------------------------------
# Rules for one block
# ------------------------------------------------------------------

# $(call block_rules,block,extra floorplan prerequisites,their stamps)
define block_rules
$(BUILD_DIR)/$(1)/stamps/floorplan: $(BUILD_DIR)/$(1)/$(SYNTH_NETLIST) $(2) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/$(SYNTH_NETLIST) $(3) $(call stamp_inputs,$(1),floorplan.tcl) $(SCAN_TCL))

$(BUILD_DIR)/$(1)/$(FLOORPLAN_DB): $(BUILD_DIR)/$(1)/stamps/floorplan
	$$(call run_stage,$(1),floorplan,floorplan.tcl)

$(BUILD_DIR)/$(1)/stamps/place: $(BUILD_DIR)/$(1)/$(FLOORPLAN_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/floorplan $(call stamp_inputs,$(1),place.tcl) $(SCAN_TCL))

$(BUILD_DIR)/$(1)/$(PLACE_DB): $(BUILD_DIR)/$(1)/stamps/place
	$$(call run_stage,$(1),place,place.tcl)
	$$(call run_stage,$(1),place_func,report.tcl,REPORT_DB=$(PLACE_DB) REPORT_MODE=func)

$(BUILD_DIR)/$(1)/stamps/groute: $(BUILD_DIR)/$(1)/$(PLACE_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/place $(call stamp_inputs,$(1),groute.tcl))

$(BUILD_DIR)/$(1)/$(GROUTE_DB): $(BUILD_DIR)/$(1)/stamps/groute
	$$(call run_stage,$(1),groute,groute.tcl,$(GUI_SESSION),-gui)
endef

$(eval $(call block_rules,sue_bank,,))
$(eval $(call block_rules,sue_engine,$(BANK_VIEWS),$(BUILD_DIR)/sue_bank/stamps/views))

# ------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------

# Each corner is written in a session of its own: with both loaded, the
# fast view takes the slow clock-to-output.
$(BUILD_DIR)/sue_bank/stamps/views: $(BUILD_DIR)/sue_bank/$(PLACE_DB) FORCE
	$(call write_stamp,$(BUILD_DIR)/sue_bank/stamps/place $(call stamp_inputs,sue_bank,views.tcl))

$(BANK_VIEWS) &: $(BUILD_DIR)/sue_bank/stamps/views
	$(call run_stage,sue_bank,views_slow,views.tcl)
	$(call run_stage,sue_bank,views_typical,views.tcl)
	$(call run_stage,sue_bank,views_fast,views.tcl)

.PHONY: FORCE
FORCE:
