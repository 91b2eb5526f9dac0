# Murphi models

MODEL_DIR := build/model
MODELS := spine_protocol table_pipeline
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT := 300

.PHONY: model

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier with a five-minute limit. A time-out, an error, a
# deadlock or a failed liveness property stops the target.
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E 'failed|deadlock|undefined value|error\(s\)|No error|[0-9]+ states, ' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*/model:   /' || true; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done
