# ============================================================================
# synth.mk
# Synthesis of the bank partition and the top level
# ============================================================================

BUILD_DIR      ?= build
PLATFORM_DIR   ?= /opt/orfs/flow/platforms/asap7
SYNTH_RTL      := rtl/sue_pkg.sv $(filter-out rtl/sue_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_LIB_DIR  ?= $(PLATFORM_DIR)/lib/NLDM
SYNTH_LEVELS   := sue_bank sue_engine

.PHONY: synth
synth: $(BUILD_DIR)/sue_bank/1_synth.v $(BUILD_DIR)/sue_bank/1_synth.sdc \
       $(BUILD_DIR)/sue_engine/1_synth.v $(BUILD_DIR)/sue_engine/1_synth.sdc

# ---------------------------------------------------------------- stamps
# As with the later stages, synthesis reruns when the content of the RTL,
# the script or the library path changes, not their dates. The stamp is
# replaced only then, so a fresh checkout over a kept build/ keeps its
# netlists, and the floorplan stamp that hashes them.
$(SYNTH_LEVELS:%=$(BUILD_DIR)/%/stamps/synth): $(BUILD_DIR)/%/stamps/synth: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_LIB_DIR)"; sha256sum flow/stages/synth.tcl $(SYNTH_RTL); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed inputs: $@"; fi

# ---------------------------------------------------------------- netlists
$(BUILD_DIR)/%/1_synth.v $(BUILD_DIR)/%/synth_stat.txt: $(BUILD_DIR)/%/stamps/synth
	@mkdir -p $(BUILD_DIR)/$*
	BLOCK=$* SYNTH_DIR=$(BUILD_DIR)/$* ASAP7_LIB_DIR=$(SYNTH_LIB_DIR) TMPDIR=/tmp \
	  yosys -q -l $(BUILD_DIR)/$*/synth.log -c flow/stages/synth.tcl

# ---------------------------------------------------------------- constraints
# The flow's SDC is the level's flow.sdc with every piece it sources written
# in, so that it reads the same from any working folder. It is replaced
# only when its text changes.
$(BUILD_DIR)/sue_bank/1_synth.sdc: $(wildcard constraints/common/*.sdc constraints/sue_bank/*.sdc)
$(BUILD_DIR)/sue_engine/1_synth.sdc: $(wildcard constraints/common/*.sdc constraints/sue_engine/*.sdc)
$(BUILD_DIR)/%/1_synth.sdc:
	@mkdir -p $(BUILD_DIR)/$*
	@awk 'function inline(file,  line, words) { \
	       while ((getline line < file) > 0) { \
	         if (line ~ /^source constraints\//) { split(line, words, " "); inline(words[2]) } \
	         else print line } \
	       close(file) } \
	     BEGIN { inline(ARGV[1]); exit }' constraints/$*/flow.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "written: $@"; fi
