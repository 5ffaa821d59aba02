# Bochnia-TFU: RTL to hand-off views for the bank partition and the top

.DEFAULT_GOAL := all

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))
include model/model.mk

SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-flow ci-early signoff lint

all: tfu_bank-views tfu-final

# lint of the whole RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tfu $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v

# sign-off function checks of both levels, as CI runs them
ci-function:
	$(SIGNOFF) run signoff/tfu_bank.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci.tfu_bank.function
	$(SIGNOFF) run signoff/tfu.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci.tfu.function

# the bank through global placement, its floorplan and scan targets, and its equivalence
ci-flow: tfu_bank-place tfu_bank-check tfu_bank-eqcheck

# constraints and taps of every level, the top's floorplan and its equivalence
ci-early: tfu_bank-early tfu_bank-views tfu-early tfu-check tfu-eqcheck

# CI's steps, in order
CI_STEPS := ci-function sim-xcheck ci-flow ci-early

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)
