# Bochnia-TFU: RTL to hand-off views for the bank partition and the top

.DEFAULT_GOAL := all

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))
include model/model.mk

SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-flow ci-early signoff handoff lint

all: handoff

# hand-off views of both levels
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

handoff: tfu_bank-views tfu-final tfu-views
	@for level in tfu_bank tfu; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp build/$$level/abstract/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp build/$$level/abstract/$${level}_$$corner.lib $(HANDOFF)/$$level/$${level}_$$corner.lib; done; \
	  cp constraints/$$level.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	  echo "handoff: $(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | tr '\n' ' ')"; \
	done

# Both levels rebuilt to their hand-off views, then sign-off of each and the
# project's own checks. Every step runs, and the target fails if any did.
signoff: handoff
	@failed=""; \
	$(SIGNOFF) run signoff/tfu_bank.toml --out $(SIGNOFF_OUT)/tfu_bank || failed="$$failed tfu_bank"; \
	$(SIGNOFF) run signoff/tfu.toml --out $(SIGNOFF_OUT)/tfu || failed="$$failed tfu"; \
	for step in own-checks own-faults sim-xcheck tfu_bank-check; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	$(MAKE) --no-print-directory tfu-check TFU_CHECK_STAGE=6_final || failed="$$failed tfu-check"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# lint of the whole RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tfu $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v

# sign-off function checks of both levels, as CI runs them
ci-function:
	$(SIGNOFF) run signoff/tfu_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci.tfu_bank.function
	$(SIGNOFF) run signoff/tfu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci.tfu.function

# the bank through global placement, its floorplan and scan targets, and its equivalence
ci-flow: tfu_bank-place tfu_bank-check tfu_bank-eqcheck

# constraints and taps of every level, the top's floorplan and its equivalence
ci-early: tfu_bank-early tfu_bank-views tfu-early tfu-check tfu-eqcheck

# CI's steps, in order
CI_STEPS := ci-function sim-xcheck ci-flow ci-early

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)
