# ============================================================================
# Makefile
# Build and run the Murphi models with rumur
# ============================================================================

MODELS  := reg_crossing bank_pipeline
OUT     ?= ../build/murphi
THREADS ?= 2
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --colour off
CFLAGS      := -std=c11 -O2 -mcx16

.PHONY: all clean $(MODELS)

all: $(MODELS)

# A model fails on any error, and on a run longer than LIMIT seconds.
$(MODELS): %: $(OUT)/%
	@echo "model $@"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$@ > $(OUT)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(OUT)/$@.log; \
	echo "  $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "model $@ ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$@.log; then \
	  grep -A2 'error trace for' $(OUT)/$@.log; echo "model $@ failed, see $(OUT)/$@.log"; exit 1; fi

$(OUT)/%: %.m
	@mkdir -p $(OUT)
	rumur $(RUMUR_FLAGS) --output $(OUT)/$*.c $<
	cc $(CFLAGS) -o $@ $(OUT)/$*.c -lpthread

clean:
	rm -rf $(OUT)
