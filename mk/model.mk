# Paging protocol models, run by `make model` outside CI

MODEL_DIR := build/model
MODELS := paging_msg paging_cycle
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model

model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1 || status=1; \
	  grep -A 2 -E 'error trace for|^Status' $(MODEL_DIR)/$$name.log | grep -v '^--'; \
	  grep 'states,' $(MODEL_DIR)/$$name.log || echo "$$name did not finish"; \
	done; \
	exit $$status

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
