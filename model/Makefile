# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

BUILD            ?= $(abspath $(CURDIR)/../build/model)
RUMUR            ?= rumur
CC               ?= cc
THREADS_messages ?= 2
THREADS_pipeline ?= 3
CAPACITY         ?= 268435456
LIMIT            ?= 300

MODELS  := messages pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# Generation
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS_$*) --set-capacity $(CAPACITY) --deadlock-detection stuck \
	  --counterexample-trace full --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Runs
# A run that finds an error, runs past the limit or prints no verdict fails.
$(MODELS): %: $(BUILD)/%
	@echo "model $@: running, log in $(BUILD)/$@.log"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(BUILD)/$@.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "model $@: FAIL, past $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	    sed -n '/error trace for/,/Startstate/p' $(BUILD)/$@.log; \
	    echo "model $@: FAIL"; exit 1; \
	  fi; \
	  echo "model $@: PASS"

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(addsuffix .c,$(MODELS)) $(addsuffix .log,$(MODELS)))
