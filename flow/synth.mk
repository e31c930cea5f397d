# ============================================================================
# synth.mk
# Synthesis of the bank partition and the top level
# ============================================================================

BUILD_DIR      ?= build
SYNTH_RTL      := rtl/sue_pkg.sv $(filter-out rtl/sue_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIB_DIR  ?= /opt/orfs/flow/platforms/asap7/lib/NLDM

.PHONY: synth
synth: $(BUILD_DIR)/sue_bank/1_synth.v $(BUILD_DIR)/sue_bank/1_synth.sdc \
       $(BUILD_DIR)/sue_engine/1_synth.v $(BUILD_DIR)/sue_engine/1_synth.sdc

# ---------------------------------------------------------------- netlists
$(BUILD_DIR)/%/1_synth.v $(BUILD_DIR)/%/synth_stat.txt: flow/stages/synth.tcl $(SYNTH_RTL)
	@mkdir -p $(BUILD_DIR)/$*
	BLOCK=$* SYNTH_DIR=$(BUILD_DIR)/$* ASAP7_LIB_DIR=$(SYNTH_LIB_DIR) TMPDIR=/tmp \
	  yosys -q -l $(BUILD_DIR)/$*/synth.log -c flow/stages/synth.tcl

# ---------------------------------------------------------------- constraints
# The flow's SDC is the level's flow.sdc with every piece it sources written
# in, so that it reads the same from any working folder.
$(BUILD_DIR)/sue_bank/1_synth.sdc: $(wildcard constraints/common/*.sdc constraints/sue_bank/*.sdc)
$(BUILD_DIR)/sue_engine/1_synth.sdc: $(wildcard constraints/common/*.sdc constraints/sue_engine/*.sdc)
$(BUILD_DIR)/%/1_synth.sdc:
	@mkdir -p $(BUILD_DIR)/$*
	awk 'function inline(file,  line, words) { \
	       while ((getline line < file) > 0) { \
	         if (line ~ /^source constraints\//) { split(line, words, " "); inline(words[2]) } \
	         else print line } \
	       close(file) } \
	     BEGIN { inline(ARGV[1]); exit }' constraints/$*/flow.sdc > $@
