# murphi models of the statistic exchange, run outside CI

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# rumur suggests -march=native, which is left out so that a verifier runs on any host
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

MODEL_NAMES := $(basename $(notdir $(wildcard verif/murphi/*.m)))
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_NAMES)))

.PHONY: model model-tools
.SECONDARY: $(MODEL_VERIFIERS:.verifier=.c)

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }

$(MODEL_DIR)/%.c: verif/murphi/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# every model is run on each call, and a model that finds an error, leaves a
# cover point unhit or runs past the timeout fails the target
model: $(MODEL_VERIFIERS)
	@failed=0; \
	for verifier in $(MODEL_VERIFIERS); do \
	  name=$$(basename $$verifier .verifier); \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $$verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL after $$seconds s, see $$log"; \
	    grep -E 'failed|violated|deadlock|not hit' $$log | head -n 5; failed=1; \
	  else \
	    echo "model $$name: PASS in $$seconds s, $$states"; \
	  fi; \
	done; \
	exit $$failed
