# Murphi models of the tile buffer halves and the read-issue pipeline (make -f model/model.mk model)

MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi
MODELS := halves issue

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name --colour off > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, still running after $(MODEL_SECONDS) s"; \
	    status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -A 2 -m 1 "error trace for the error" $$log | tail -1; \
	    grep -E "violated|not hit" $$log; \
	    echo "model $$name: FAIL, trace in $$log"; \
	    status=1; \
	  else \
	    echo "model $$name: pass, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$status

# The generated C is the verifier. Deadlock means a state with no enabled rule.
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --quiet --output $@ $<

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
