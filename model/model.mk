MODEL_DIR := build/model
MODEL_NAMES := ring match_pipe ring_stop
MODEL_THREADS := 3
MODEL_SECONDS := 300
RUMUR ?= rumur

.PHONY: model

# the models run one after another, each must finish within the limit and report no error
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_DIR)/$$name.c model/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: no result within $(MODEL_SECONDS) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -v "states explored\|liveness constraints" $(MODEL_DIR)/$$name.log | tail -n 60; \
	    echo "model $$name: counterexample or verifier failure, see $(MODEL_DIR)/$$name.log" >&2; \
	    exit 1; \
	  fi; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*/model '$$name': /'; \
	done
