# Protocol models (make model), run outside CI

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := mmu_link mmu_pipeline

RUMUR ?= rumur
# Unpacked states take more memory and run about a tenth faster.
RUMUR_FLAGS ?= --pack-state off
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIBS ?= -lpthread

.PHONY: model model-tools model-force
model: model-tools $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).log)

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: models/%.m | model-tools $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# A model that runs past the time-out fails like one that finds an error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker model-force
	@rm -f $@
	@echo "model: $* ..."
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* cut off after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.part; then \
	  grep -E "failed|deadlock|^Rule|^Startstate" $@.part | head -60; echo "model: $* FAILED, see $@.part"; exit 1; fi; \
	mv $@.part $@; \
	grep -E "states, .* rules fired" $@ | sed "s/^[[:space:]]*/model: $* /"
