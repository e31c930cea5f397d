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
include flow/handoff.mk

# ------------------------------------------------------------------
# Stages of one block
# ------------------------------------------------------------------

.PHONY: floorplan place groute cts grouted route eco final gds views check_floorplan

floorplan: $(BUILD_DIR)/$(BLOCK)/$(FLOORPLAN_DB)
place:     $(BUILD_DIR)/$(BLOCK)/$(PLACE_DB)
groute:    $(BUILD_DIR)/$(BLOCK)/$(GROUTE_DB)
cts:       $(BUILD_DIR)/$(BLOCK)/$(CTS_DB)
grouted:   $(BUILD_DIR)/$(BLOCK)/$(GROUTED_DB)
route:     $(BUILD_DIR)/$(BLOCK)/$(ROUTE_DB)
eco:       $(BUILD_DIR)/$(BLOCK)/$(ECO_DB)
final:     $(BUILD_DIR)/$(BLOCK)/$(FINAL_DB)
gds:       $(BUILD_DIR)/$(BLOCK)/6_final.gds
views:     $(BANK_VIEWS)

check_floorplan: $(BUILD_DIR)/$(BLOCK)/$(PLACE_DB)
	cd $(CURDIR) && BLOCK=$(BLOCK) CHECK_DB=$(BUILD_DIR)/$(BLOCK)/$(PLACE_DB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The table of spare cells, doc/spare_cells_BLOCK.rst, from the final database
.PHONY: spares
spares: $(BUILD_DIR)/$(BLOCK)/$(FINAL_DB)
	cd $(CURDIR) && BLOCK=$(BLOCK) SPARE_DB=$(BUILD_DIR)/$(BLOCK)/$(FINAL_DB) \
	  SPARE_TABLE=doc/spare_cells_$(BLOCK).rst \
	  $(OPENROAD) -no_init -no_splash -exit scripts/spare_table.tcl

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

.PHONY: bank top

bank: $(BUILD_DIR)/sue_bank/6_final.gds $(BANK_VIEWS)
top:  $(BUILD_DIR)/sue_engine/6_final.gds

ifeq ($(wildcard flow/synth.mk),)
.PHONY: synth
synth:
	@echo "synthesis rules (flow/synth.mk) are missing"; exit 1
endif

# ------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------

.PHONY: model bench xcheck signoff ci

model:
	$(MAKE) -C murphi OUT=$(CURDIR)/$(BUILD_DIR)/murphi

bench:
	signoff run signoff/sue_engine.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench_top
	signoff run signoff/sue_bank.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench_bank

xcheck:
	tclsh tests/xcheck/run_xcheck.tcl

# Both levels to GDS, then sign-off and the project's own checks; the
# elapsed time is printed at the end. The bank's sign-off (one job) runs
# while the top is built, since it needs only the bank's build; the top's
# then runs beside the own checks (scripts/signoff.sh).
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) bank || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  mkdir -p $(BUILD_DIR)/signoff_logs; \
	  bash scripts/signoff.sh bank > $(BUILD_DIR)/signoff_logs/bank_phase.log 2>&1 & bank_pid=$$!; \
	  $(MAKE) top || status=$$?; \
	  wait $$bank_pid; cat $(BUILD_DIR)/signoff_logs/bank_phase.log; \
	fi; \
	if [ $$status -eq 0 ]; then bash scripts/signoff.sh top || status=$$?; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci:
	bash .ci/run

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

.PHONY: power

# Idle power, clock groups and IR maps of the routed levels in BUILD_DIR,
# written to BUILD_DIR/power
power:
	python3 scripts/power/power_checks.py idle ir --build-dir $(BUILD_DIR)

# ------------------------------------------------------------------
# Memory BIST
# ------------------------------------------------------------------

.PHONY: bist_gate

# March C- on the top's final netlist with eight copies of the bank's
BIST_TOP_NETLIST  ?= $(BUILD_DIR)/sue_engine/6_final.v
BIST_BANK_NETLIST ?= $(BUILD_DIR)/sue_bank/6_final.v

bist_gate:
	tclsh tests/bist/run_bist.tcl --netlist $(BIST_TOP_NETLIST) \
	  --bank-netlist $(BIST_BANK_NETLIST) --build $(BUILD_DIR)/bist

.PHONY: help
help:
	@echo "targets: synth floorplan place groute views check_floorplan spares bank top model bench power signoff ci"
	@echo "         handoff (views of both levels, build/handoff), pins (doc/pins_BLOCK.rst)"
	@echo "         bist_gate (BIST_TOP_NETLIST, BIST_BANK_NETLIST)"
	@echo "         BLOCK=sue_bank|sue_engine NUM_CORES=$(NUM_CORES)"
