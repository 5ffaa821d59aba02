# Protocol models, run with `make model`

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 8000000
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16

# Generated files carry a hash of their source, so a verifier is rebuilt when
# the model's content changes and never because of a file date alone.
model_hash = $(firstword $(shell sha1sum model/$(1).m 2>/dev/null | cut -c1-12))

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(addprefix model-,$(MODEL_NAMES)): model-%:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@hash=$(call model_hash,$*); \
	verifier=$(MODEL_DIR)/$*-$$hash; \
	if [ ! -x $$verifier ]; then \
	  $(MODEL_RUMUR) --output $$verifier.c model/$*.m && \
	  $(MODEL_CC) -o $$verifier $$verifier.c -lpthread || exit 1; \
	fi; \
	echo "model: $* ($$verifier)"; \
	( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $$verifier ) > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'error\(s\) found|No error found|states, ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model: $* gave no verdict"; exit 1; }

# Each line puts back one fault of an earlier plan (the model's FAULT
# constant) and names the check that must catch it.
define MODEL_FAULTS
messages 1 stray beat only while its ID is free
messages 2 fill beat lost, skid full
messages 3 every beat in flight has a live entry
endef
export MODEL_FAULTS

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@printf '%s\n' "$$MODEL_FAULTS" | { failed=0; \
	while read -r name fault expect; do \
	  [ -n "$$name" ] || continue; \
	  base=$(MODEL_DIR)/faults/$$name-$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$name.m > $$base.m; \
	  $(MODEL_RUMUR) --output $$base.c $$base.m >/dev/null && \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || { failed=1; continue; }; \
	  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $$base ) > $$base.log 2>&1; \
	  if grep -q "$$expect" $$base.log; then \
	    echo "model-faults: $$name FAULT $$fault caught: $$expect"; \
	  else \
	    echo "model-faults: $$name FAULT $$fault NOT caught, see $$base.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed; }
