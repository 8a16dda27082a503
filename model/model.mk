MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4

MURPHI_MODELS := messages slice_pipeline

.PHONY: model
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	python3 model/dedup_model.py selftest
	@for name in $(MURPHI_MODELS); do \
	  echo "checking $$name"; \
	  $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A4 '^Status' $(MODEL_BUILD)/$$name.log; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "$$name failed, trace in $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# The messages model finds deadlocks by its drain rule, so a state without an
# enabled rule is the failure and stuck detection is enough.
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
