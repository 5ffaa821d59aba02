# Protocol models, run with `make model`

MODEL_DIR := build/model
MODEL_RUNS := messages pipeline pipeline_prefetch
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 8000000
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16

# Each run is a model file with some of its constants changed. The second
# pipeline run trades demand credits and a miss entry for prefetches to the
# same set, to stay within the time limit.
model_source_messages := model/messages.m
model_source_pipeline := model/pipeline.m
model_source_pipeline_prefetch := model/pipeline.m
model_edit_pipeline_prefetch := -e 's/^  CREDITS: 3;/  CREDITS: 2;/' \
  -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
  -e 's/^  PREFETCH_THIS_SET: false;/  PREFETCH_THIS_SET: true;/' \
  -e 's/^  PREFETCH_OTHER_SET: true;/  PREFETCH_OTHER_SET: false;/'

# model_verify NAME, FAULT, BASE: writes the run's model, builds its verifier unless
# one built from the same content exists, and runs it into BASE.log. The
# verifier's file name carries a hash of the model, so a change of content
# rebuilds it and a change of date alone does not.
define model_verify
	base=$(3); \
	sed $(model_edit_$(1)) -e "s/^  FAULT: 0;/  FAULT: $(2);/" $(model_source_$(1)) > $$base.m; \
	hash=$$(sha1sum $$base.m | cut -c1-12); \
	verifier=$$base-$$hash; \
	if [ ! -x $$verifier ]; then \
	  $(MODEL_RUMUR) --output $$verifier.c $$base.m > $$base.rumur.log 2>&1 \
	    || { cat $$base.rumur.log; exit 1; }; \
	  $(MODEL_CC) -o $$verifier $$verifier.c -lpthread || exit 1; \
	fi; \
	( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $$verifier ) > $$base.log 2>&1; \
	status=$$?
endef

.PHONY: model model-faults $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@$(call model_verify,$*,0,$(MODEL_DIR)/$*); \
	echo "model: $*"; \
	grep -E 'error\(s\) found|No error found|states, ' $$base.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* failed, see $$base.log"; exit 1; fi; \
	grep -q 'No error found' $$base.log || { echo "model: $* gave no verdict"; exit 1; }

# Each line puts back one fault of the plan as first written (the model's
# FAULT constant) and names the check that must catch it.
define MODEL_FAULTS
messages 1 stray beat only while its ID is free
messages 2 fill beat lost, skid full
messages 3 every beat in flight has a live entry
pipeline 1 no two fills in one way
pipeline 2 deadlock
pipeline 3 every demand completes
pipeline_prefetch 4 prefetch evicted a tile with a demand pending
pipeline_prefetch 5 every demand completes
pipeline 6 demand refused a victim without bound
pipeline 7 hit update overwrote an allocation's distance
pipeline 8 every demand completes
pipeline 9 no two fills in one way
pipeline 10 every demand completes
endef
export MODEL_FAULTS

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@printf '%s\n' "$$MODEL_FAULTS" | { failed=0; \
	while read -r name fault expect; do \
	  case $$name in \
	    messages) $(call model_verify,messages,$$fault,$(MODEL_DIR)/faults/messages-$$fault) ;; \
	    pipeline) $(call model_verify,pipeline,$$fault,$(MODEL_DIR)/faults/pipeline-$$fault) ;; \
	    pipeline_prefetch) $(call model_verify,pipeline_prefetch,$$fault,$(MODEL_DIR)/faults/pipeline_prefetch-$$fault) ;; \
	  esac; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $$base.log; then \
	    echo "model-faults: $$name FAULT $$fault caught: $$expect"; \
	  else \
	    echo "model-faults: $$name FAULT $$fault NOT caught, see $$base.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed; }
