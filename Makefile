# Bochnia-TFU: RTL to hand-off views for the bank partition and the top

.DEFAULT_GOAL := all

include tools/common.mk
include $(filter-out tools/common.mk tools/eco.mk tools/split.mk,$(sort $(wildcard tools/*.mk)))
include model/model.mk
include eco/kit.mk
include tools/eco.mk
include tools/split.mk

SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-function ci-flow ci-early ci-eco ci-split signoff handoff lint eco-checks eco-faults \
  split-handoff split-checks split-faults split-signoff

all: handoff

# hand-off views of both levels, for the frozen design and the ECO on the
# updated kit
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

# $(call handoff_copy,KIND:ROOT ...) copies each level's views from ROOT to
# $(HANDOFF)/KIND
define handoff_copy
	@for build in $(1); do \
	  kind=$${build%%:*}; root=$${build#*:}; \
	  for level in tfu_bank tfu; do \
	    out=$(HANDOFF)/$$kind/$$level; mkdir -p $$out; \
	    for file in gds v spef; do cp $$root/$$level/6_final.$$file $$out/$$level.$$file; done; \
	    cp $$root/$$level/abstract/$$level.lef $$out/$$level.lef; \
	    for corner in $(HANDOFF_CORNERS); do \
	      cp $$root/$$level/abstract/$${level}_$$corner.lib $$out/$${level}_$$corner.lib; done; \
	    cp constraints/$$level.sdc constraints/$$level.shift.sdc $$out/; \
	    echo "handoff: $$out: $$(ls $$out | tr '\n' ' ')"; \
	  done; \
	done
endef

handoff: tfu_bank-views tfu-final tfu-views eco-bank-views eco-top eco-top-views split-handoff
	$(call handoff_copy,frozen:build eco:$(ECO))

# The derivative with each data way in two 256x64 SRAMs, on the updated kit.
# Its views keep the names tfu_bank and tfu and must not be mixed with the
# release's.
split-handoff: tfu_bank_split-views tfu_split-final tfu_split-views
	$(call handoff_copy,split:$(SPLIT))

# The derivative's own checks: floorplan targets of both routed levels, no
# banned cell, scan shift, SLVT share, flat timing, bank input arrival and
# hit latency, and the X check on its RTL and routed netlists.
split-checks: tfu_bank_split-check-routed
	@$(MAKE) --no-print-directory tfu_split-check TFU_CHECK_STAGE=6_final
	@$(MAKE) --no-print-directory eco-banned-check ECO_BANK_DEF=$(SPLIT)/tfu_bank/6_final.def ECO_TOP_DEF=$(SPLIT)/tfu/6_final.def
	@$(MAKE) --no-print-directory split-own-own-checks
	@$(MAKE) --no-print-directory split-sim-xcheck
	@$(MAKE) --no-print-directory split-sim-xcheck-routed

# The derivative's own release run: its views, sign-off of both levels and
# its own checks and bad-input cases. make signoff runs the same within the
# whole release.
split-signoff: split-handoff tfu_split-power-sources
	@failed=""; \
	for config in tfu_bank_split tfu_split; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$config \
	    || failed="$$failed $$config"; done; \
	for step in split-checks split-faults; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "split-signoff: failed:$$failed"; exit 1; fi; echo "split-signoff: every step passed"

# the bench's bad-RTL cases on the derivative's RTL, and the floorplan
# check's lower bound on a bad figure
split-faults: split-sim-faults tfu_bank_split-check-fault

# The ECO's own checks: banned cells, frozen outlines, macros, pins and
# abstracts, the top's floorplan targets, and scan, SLVT share, flat timing
# and the X check on the ECO netlists with the updated kit.
ECO_OWN := build/own/eco
eco-checks: eco-banned-check eco-frozen-check eco-lef-check eco-top-check
	@$(MAKE) --no-print-directory scan-shift OWN_BANK=$(ECO)/tfu_bank OWN_TOP=$(ECO)/tfu SCAN=$(ECO_OWN)/scan SCAN_TOP_STAGE=6_final
	@$(MAKE) --no-print-directory vt-share OWN_BANK=$(ECO)/tfu_bank OWN_TOP=$(ECO)/tfu VT_TOP_STAGE=6_final
	@$(MAKE) --no-print-directory flat-timing OWN_BANK=$(ECO)/tfu_bank OWN_TOP=$(ECO)/tfu FLAT=$(ECO_OWN)/flat \
	  FLAT_TOP_STAGE=6_final PLATFORM_DIR=$(ECO)/platform LIBS_SS="$(ECO_LIBS_SS)" LIBS_FF="$(ECO_LIBS_FF)"
	@$(MAKE) --no-print-directory sim-xcheck XCHECK_NETLIST="$(ECO)/tfu/6_final.v $(ECO)/tfu_bank/6_final.v"

eco-faults: eco-kit-fault eco-banned-check-fault eco-frozen-check-fault eco-lef-check-fault

# Every level rebuilt to its hand-off views, frozen, ECO and the derivative,
# then sign-off of all six configurations and the project's own checks.
# Every step runs, and the target fails if any did.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run. The top's
# bump feed points are rebuilt for its [[rebuilt]] comparison.
SIGNOFF_CORES ?= 12
SIGNOFF_RECORD ?=
signoff: handoff tfu-power-sources tfu_split-power-sources
	@failed=""; \
	for config in tfu_bank tfu tfu_bank_eco tfu_eco tfu_bank_split tfu_split; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$$config \
	    || failed="$$failed $$config"; done; \
	for step in own-checks own-faults sim-xcheck sim-faults tfu_bank-check eco-checks eco-faults split-checks split-faults; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	$(MAKE) --no-print-directory tfu-check TFU_CHECK_STAGE=6_final || failed="$$failed tfu-check"; \
	$(MAKE) --no-print-directory sim-xcheck XCHECK_NETLIST="build/tfu/6_final.v build/tfu_bank/6_final.v" \
	  || failed="$$failed sim-xcheck-routed"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# DRC draws. Sign-off checks a sample of the die's 10 um squares; these
# run its DRC again with further seeds, each into a folder of its own, and
# count the squares that all draws of a configuration have checked, the
# whole run's included, and say what each unchecked square holds. The seeds
# were chosen as those that add the most unchecked squares (runs 15 and 20).
DRC_SEEDS_tfu_bank := 1 2 3 4 182 45 76 52 41 142 71 165
DRC_SEEDS_tfu := 1 2 35 273 99 116
DRC_SEEDS_tfu_bank_eco := $(DRC_SEEDS_tfu_bank)
DRC_SEEDS_tfu_eco := $(DRC_SEEDS_tfu)
DRC_SEEDS_tfu_bank_split := $(DRC_SEEDS_tfu_bank)
DRC_SEEDS_tfu_split := $(DRC_SEEDS_tfu)
DRC_CORES ?= 4
DRC_REGIONS_tfu_bank := block
DRC_REGIONS_tfu := top
DRC_REGIONS_tfu_bank_eco := block
DRC_REGIONS_tfu_eco := top
DRC_REGIONS_tfu_bank_split := block
DRC_REGIONS_tfu_split := top
# the ECO layouts' cells that the frozen layouts lack
DRC_ADDED_SINCE_tfu_bank_eco := build/tfu_bank/6_final.def
DRC_ADDED_SINCE_tfu_eco := build/tfu/6_final.def
DRC_LEFS = $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) $(if $(filter %_split,$(1)),$(SPLIT),build)/tfu_bank/abstract/tfu_bank.lef
drc_windows = python3 scripts/drc_windows.py --name $(1) --def $(SIGNOFF_OUT)/$(1)/layout/final.def \
  $(addprefix --lef ,$(call DRC_LEFS,$(1))) $(2)

# A draw counts only if the command exits 0 and passes its drc item: an
# ERROR line alone, as a full disk gives, fails the seed.
.PHONY: drc-draws-% drc-draws-fault drc-windows-% drc-windows-fault
drc-draws-%:
	@mkdir -p $(SIGNOFF_OUT); failed=""; for seed in $(DRC_SEEDS_$*); do \
	  log=$(SIGNOFF_OUT)/drc.$*.s$$seed.log; \
	  $(SIGNOFF) run signoff/$*.toml --only drc --seed $$seed -j $(DRC_CORES) --out $(SIGNOFF_OUT)/drc.$*.s$$seed \
	    > $$log 2>&1; rc=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|note: the deck' $$log; \
	  if [ $$rc -ne 0 ] || ! grep -qE '^PASS +drc ' $$log; then failed="$$failed $$seed"; echo "seed $$seed: exit $$rc, see $$log"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed seeds:$$failed"; exit 1; fi

# a draw that prints ERROR and exits 0, which must fail
DRC_DRAWS_FAULT := build/faults/drc-draws
drc-draws-fault:
	@rm -rf $(DRC_DRAWS_FAULT); mkdir -p $(DRC_DRAWS_FAULT)
	@printf '#!/bin/sh\necho "ERROR drc          2 of 3 items passed, 1 s"\nexit 0\n' > $(DRC_DRAWS_FAULT)/stub
	@chmod +x $(DRC_DRAWS_FAULT)/stub
	@if $(MAKE) --no-print-directory drc-draws-tfu_bank SIGNOFF=$(DRC_DRAWS_FAULT)/stub SIGNOFF_OUT=$(DRC_DRAWS_FAULT) \
	    DRC_SEEDS_tfu_bank=1 > $(DRC_DRAWS_FAULT)/make.log 2>&1; then \
	  echo "$@: the failed draw passed"; exit 1; fi; \
	if grep -q 'failed seeds: 1' $(DRC_DRAWS_FAULT)/make.log; then \
	  echo "$@: the failed draw was found"; else cat $(DRC_DRAWS_FAULT)/make.log; exit 1; fi

# DRC_EARLIER_L names an earlier excerpt whose map of L is counted too,
# for draws of the same layout whose folders are gone.
drc-windows-%:
	@$(call drc_windows,$*,--describe $(DRC_REGIONS_$*) $(if $(DRC_EARLIER_$*),--earlier $(DRC_EARLIER_$*)) \
	  $(if $(DRC_ADDED_SINCE_$*),--added-since $(DRC_ADDED_SINCE_$*)) \
	  $(SIGNOFF_OUT)/$* $(foreach seed,$(DRC_SEEDS_$*),$(SIGNOFF_OUT)/drc.$*.s$(seed)))

# the bank's whole-run draw with one cut doubled, which must fail
DRC_FAULT := build/faults/drc-windows
drc-windows-fault:
	@rm -rf $(DRC_FAULT); mkdir -p $(DRC_FAULT)/drc
	@cp $(SIGNOFF_OUT)/tfu_bank/report.json $(DRC_FAULT)/
	@cp $(SIGNOFF_OUT)/tfu_bank/drc/window*.gds $(DRC_FAULT)/drc/
	@cp $(DRC_FAULT)/drc/window0.gds $(DRC_FAULT)/drc/window1.gds
	@if $(call drc_windows,tfu_bank,$(DRC_FAULT)) > $(DRC_FAULT)/drc_windows.log 2>&1; then \
	  echo "$@: the doubled cut passed"; exit 1; fi; \
	if grep -q 'a second cut on square' $(DRC_FAULT)/drc_windows.log; then \
	  echo "$@: the doubled cut was found"; else cat $(DRC_FAULT)/drc_windows.log; exit 1; fi

# lint of the whole RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tfu $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/models/*.v

# sign-off function checks of both levels, as CI runs them
ci-function:
	$(SIGNOFF) run signoff/tfu_bank.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci.tfu_bank.function
	$(SIGNOFF) run signoff/tfu.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci.tfu.function

# the bank through global placement, its floorplan and scan targets, and its equivalence
ci-flow: tfu_bank-place tfu_bank-check tfu_bank-equivalence

# constraints and taps of every level, the top's floorplan and its equivalence
ci-early: tfu_bank-early tfu_bank-views tfu-early tfu-check tfu-equivalence

# the kit update's views and its checks on bad kits
ci-eco: eco-kit eco-kit-fault

# the derivative's bank through global placement, its floorplan targets and
# its equivalence, and the early check of both derivative levels
ci-split: tfu_bank_split-place tfu_bank_split-check tfu_bank_split-equivalence tfu_bank_split-early tfu_bank_split-views tfu_split-early

# CI's steps, in order
CI_STEPS := ci-function sim-xcheck sim-faults ci-flow ci-early ci-eco ci-split

ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)
