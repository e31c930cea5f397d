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
GROUTED_DB    = 5_1_groute.odb
ROUTE_DB      = 5_route.odb
ECO_DB        = 5_eco.odb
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
# before it, and is replaced only when that hash differs. The rules in this
# file are not hashed, so that editing a later rule leaves earlier stages.
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))

# $(call stamp_inputs,block,stage script)
stamp_inputs = $(FLOW_LIB) flow/stages/$(2) \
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

# A level's own ECO steps, flow/BLOCK/eco/*.tcl, run after the timing ECO
# on 5_eco.odb, each in a session of its own. They are kept out of the
# level's other stamps, so that a new step reruns only the ECO and after.
eco_steps = $(sort $(wildcard flow/$(1)/eco/*.tcl))

# $(call run_eco_step,block,script)
define run_eco_step
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	cd $(CURDIR) && BLOCK=$(1) STAGE=eco_$(basename $(notdir $(2))) $(OPENROAD) -no_init -no_splash -exit \
	  $(2) 2>&1 | tee $(BUILD_DIR)/$(1)/logs/eco_$(basename $(notdir $(2))).log
endef

# ------------------------------------------------------------------
# Rules for one block
# ------------------------------------------------------------------

# $(call block_rules,block,extra floorplan prerequisites,their stamps,partition GDS)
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

$(BUILD_DIR)/$(1)/stamps/cts: $(BUILD_DIR)/$(1)/$(PLACE_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/place $(call stamp_inputs,$(1),cts.tcl))

$(BUILD_DIR)/$(1)/$(CTS_DB): $(BUILD_DIR)/$(1)/stamps/cts
	$$(call run_stage,$(1),cts,cts.tcl)

$(BUILD_DIR)/$(1)/stamps/route: $(BUILD_DIR)/$(1)/$(CTS_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/cts $(call stamp_inputs,$(1),route.tcl))

$(BUILD_DIR)/$(1)/$(GROUTED_DB): $(BUILD_DIR)/$(1)/stamps/route
	$$(call run_stage,$(1),route,route.tcl,$(GUI_SESSION),-gui)

$(BUILD_DIR)/$(1)/stamps/droute: $(BUILD_DIR)/$(1)/$(GROUTED_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/route $(call stamp_inputs,$(1),droute.tcl))

$(BUILD_DIR)/$(1)/$(ROUTE_DB): $(BUILD_DIR)/$(1)/stamps/droute
	$$(call run_stage,$(1),droute,droute.tcl)

$(BUILD_DIR)/$(1)/stamps/eco: $(BUILD_DIR)/$(1)/$(ROUTE_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/droute flow/stages/extract.tcl $(call stamp_inputs,$(1),eco.tcl) \
	  $(call eco_steps,$(1)))

$(BUILD_DIR)/$(1)/$(ECO_DB): $(BUILD_DIR)/$(1)/stamps/eco
	$$(call run_stage,$(1),extract,extract.tcl)
	$$(call run_stage,$(1),eco,eco.tcl)
	$(foreach step,$(call eco_steps,$(1)),
	$$(call run_eco_step,$(1),$(step)))

$(BUILD_DIR)/$(1)/stamps/final: $(BUILD_DIR)/$(1)/$(ECO_DB) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/stamps/eco $(call stamp_inputs,$(1),final.tcl))

$(BUILD_DIR)/$(1)/$(FINAL_DB) $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.v $(BUILD_DIR)/$(1)/6_final.spef &: $(BUILD_DIR)/$(1)/stamps/final
	$$(call run_stage,$(1),final,final.tcl)
	$$(call run_stage,$(1),pictures,pictures.tcl,$(GUI_SESSION),-gui)

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/$(FINAL_DB) $(BUILD_DIR)/$(1)/klayout.lyt $(4)
	$$(call stream_gds,$(1),$(4))
endef

$(eval $(call block_rules,sue_bank,,,))
$(eval $(call block_rules,sue_engine,$(BANK_VIEWS),$(BUILD_DIR)/sue_bank/stamps/views,$(BUILD_DIR)/sue_bank/6_final.gds))

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout reads the DEF with the LEFs named in its technology file, by
# paths from the DEF's folder. Cells take their layout from the kit's GDS;
# the SRAMs have none and stay empty.
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
FLOW_UTILS       = $(dir $(PLATFORM_DIR:/=))../util
CELL_GDS         = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
TECH_LEF         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS        = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_sue_bank   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LEFS_sue_engine = $(BUILD_DIR)/sue_bank/views/sue_bank.lef

# The technology file is written again on every run, since its paths
# follow where the build folder stands, and replaced only when it differs.
# A stale one from another folder left the top's GDS with the banks as
# dummy macros, the upper row one bank height out of place.
$(BUILD_DIR)/%/klayout.lyt: $(KLAYOUT_TEMPLATE) FORCE
	@mkdir -p $(@D)
	python3 $(FLOW_UTILS)/generate_klayout_tech.py --template $< --output $@.new \
	  --reference-dir $(@D) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$*)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi

# $(call stream_gds,block,partition GDS)
define stream_gds
	cd $(CURDIR) && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(1) -rd in_def=$(BUILD_DIR)/$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(2)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(BUILD_DIR)/$(1)/6_final.partial.gds \
	  -rd tech_file=$(BUILD_DIR)/$(1)/klayout.lyt \
	  -r $(FLOW_UTILS)/def2stream.py 2>&1 | tee $(BUILD_DIR)/$(1)/logs/gds.log
	@if grep -q "Macro not found in LEF" $(BUILD_DIR)/$(1)/logs/gds.log; then \
	  echo "error: the DEF names a macro that no LEF of the technology file gives"; exit 1; fi
	mv -f $(BUILD_DIR)/$(1)/6_final.partial.gds $(BUILD_DIR)/$(1)/6_final.gds
endef

# ------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------

# Each corner is written in a session of its own: with both loaded, the
# fast view takes the slow clock-to-output.
$(BUILD_DIR)/sue_bank/stamps/views: $(BUILD_DIR)/sue_bank/$(FINAL_DB) FORCE
	$(call write_stamp,$(BUILD_DIR)/sue_bank/stamps/final $(call stamp_inputs,sue_bank,views.tcl))

$(BANK_VIEWS) &: $(BUILD_DIR)/sue_bank/stamps/views
	$(call run_stage,sue_bank,views_slow,views.tcl)
	$(call run_stage,sue_bank,views_typical,views.tcl)
	$(call run_stage,sue_bank,views_fast,views.tcl)

.PHONY: FORCE
FORCE:
