# Murphi protocol models (make model, not part of CI)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := messages pipeline

# The pipeline model spends a fixed number of requests and then idles, so its
# final states are not deadlocks.
RUMUR_FLAGS_pipeline := --deadlock-detection off

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -n 60 $@.run; \
	  if [ $$status -eq 124 ]; then echo "model $*: past $(MODEL_TIMEOUT) s"; else echo "model $*: exit $$status"; fi; \
	  exit 1; \
	fi
	grep -q "No error found" $@.run
	grep -A2 "State Space Explored" $@.run
	mv $@.run $@
