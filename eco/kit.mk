# Kit update for the ECO, and the ECO's two checks

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/../tools/common.mk

ECO := build/eco
ECO_KIT := $(ECO)/kit

# kit files read
ECO_KIT_LIBS := $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)
ECO_KIT_SET_RC := $(PLATFORM_DIR)/setRC.tcl
ECO_KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# updated views, by the kit's file names
eco_kit_libs = $(patsubst $(KIT_LIB_DIR)/%,$(ECO_KIT)/lib/%,$(1))
ECO_LIBS_SS := $(call eco_kit_libs,$(LIBS_SS))
ECO_LIBS_TT := $(call eco_kit_libs,$(LIBS_TT))
ECO_LIBS_FF := $(call eco_kit_libs,$(LIBS_FF))
ECO_SET_RC := $(ECO_KIT)/setRC.tcl
ECO_RCX_RULES := $(ECO_KIT)/rcx_patterns.rules
ECO_BANNED := $(ECO_KIT)/banned.txt
ECO_KIT_OUTPUTS := $(ECO_LIBS_SS) $(ECO_LIBS_TT) $(ECO_LIBS_FF) $(ECO_SET_RC) $(ECO_RCX_RULES) $(ECO_BANNED)

# DEFs the checks read
ECO_BANK_DEF ?= $(ECO)/tfu_bank/6_final.def
ECO_TOP_DEF ?= $(ECO)/tfu/6_final.def
FROZEN_BANK_DEF ?= build/tfu_bank/6_final.def
FROZEN_TOP_DEF ?= build/tfu/6_final.def
ECO_FAULTS := $(ECO)/faults

.PHONY: eco-kit eco-kit-fault eco-banned-check eco-banned-check-fault eco-frozen-check eco-frozen-check-fault eco-lef-check eco-lef-check-fault

# kit update

eco-kit: $(ECO_KIT_OUTPUTS)

$(ECO)/kit.inputs: FORCE
	$(call stamp_inputs,$@,eco/kit_update.py $(ECO_KIT_LIBS) $(ECO_KIT_SET_RC) $(ECO_KIT_RULES),)

$(ECO_KIT_OUTPUTS) &: $(ECO)/kit.inputs
	@python3 eco/kit_update.py --out $(ECO_KIT) --set-rc $(ECO_KIT_SET_RC) --rules $(ECO_KIT_RULES) $(ECO_KIT_LIBS)

# The script must refuse a Liberty set without the sequential files, a
# setRC without M3 and rules without the Metal 4 UNDER tables.
ECO_KIT_FAULT := $(ECO_FAULTS)/kit
ECO_KIT_FAULT_LIBS := $(foreach lib,$(LIBS_SS),$(if $(findstring _SEQ_,$(lib)),,$(lib)))

# $(call eco_kit_fault_run,EXPECTED,SETRC,RULES,LIBERTY)
eco_kit_fault_run = \
  if python3 eco/kit_update.py --out $(ECO_KIT_FAULT)/out --set-rc $(2) --rules $(3) $(4) > $(ECO_KIT_FAULT)/run.log 2>&1; then \
    echo "eco-kit-fault: a run that had to fail with '$(1)' passed"; exit 1; fi; \
  grep 'FAIL' $(ECO_KIT_FAULT)/run.log; \
  grep -q "$(1)" $(ECO_KIT_FAULT)/run.log || { echo "eco-kit-fault: it failed, but not with '$(1)'"; exit 1; }

eco-kit-fault:
	@mkdir -p $(ECO_KIT_FAULT)
	@grep -v -- '-layer M3 ' $(ECO_KIT_SET_RC) > $(ECO_KIT_FAULT)/setRC.tcl
	@sed '/^Metal 4 UNDER/,/^END DIST/d' $(ECO_KIT_RULES) > $(ECO_KIT_FAULT)/rcx_patterns.rules
	@$(call eco_kit_fault_run,no banned cell in slvt_flop slvt_latch slvt_clock_gate,$(ECO_KIT_SET_RC),$(ECO_KIT_RULES),$(ECO_KIT_FAULT_LIBS))
	@$(call eco_kit_fault_run,sets no layer RC for M3,$(ECO_KIT_FAULT)/setRC.tcl,$(ECO_KIT_RULES),$(LIBS_SS))
	@$(call eco_kit_fault_run,has no Metal 4 UNDER capacitance,$(ECO_KIT_SET_RC),$(ECO_KIT_FAULT)/rcx_patterns.rules,$(LIBS_SS))
	@echo "$@: the three bad kits failed as they must"

# banned cells

eco_banned_run = python3 eco/banned_cells.py $(1) $(LIBS_TT)

eco-banned-check:
	@$(call eco_banned_run,--level tfu_bank=$(ECO_BANK_DEF) --level tfu=$(ECO_TOP_DEF))

# A copy of the frozen bank with one scan flop made SLVT, and one with an
# inverter made xp33, must each fail on exactly that instance.
ECO_BANNED_FAULTS := slvt_flop:SDFHx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_SL drive_xp33:INVx1_ASAP7_75t_R:INVxp33_ASAP7_75t_R

eco-banned-check-fault:
	@mkdir -p $(ECO_FAULTS)
	@for fault in $(ECO_BANNED_FAULTS); do \
	  kind=$${fault%%:*}; masters=$${fault#*:}; def=$(ECO_FAULTS)/tfu_bank_$$kind.def; log=$(ECO_FAULTS)/tfu_bank_$$kind.log; \
	  python3 tests/faults/def_fault.py --def $(FROZEN_BANK_DEF) --out $$def --swap $${masters%%:*} $${masters#*:} || exit 1; \
	  if $(call eco_banned_run,--level tfu_bank=$$def) > $$log; then \
	    cat $$log; echo "$@: the $$kind swap passed"; exit 1; fi; \
	  grep '^eco-banned:' $$log; \
	  if ! grep -q "^eco-banned: FAIL, 1 banned instance," $$log || \
	     ! grep -q "^eco-banned: tfu_bank $$kind .* $${masters#*:}$$" $$log; then \
	    echo "$@: the check failed, but not on the one $$kind instance"; exit 1; fi; \
	  echo "$@: the $$kind swap was found"; \
	done

# frozen outlines, macros and pins

eco_frozen_run = python3 eco/frozen_compare.py --lef $(SC_LEF) $(1)

eco-frozen-check:
	@$(call eco_frozen_run,--level tfu_bank $(FROZEN_BANK_DEF) $(ECO_BANK_DEF) --level tfu $(FROZEN_TOP_DEF) $(ECO_TOP_DEF))

# A copy of each frozen DEF with one macro shifted by one site (an SRAM in
# the bank, a bank copy at the top) must fail on that macro alone.
ECO_FROZEN_FAULTS := tfu_bank:$(FROZEN_BANK_DEF):fakeram7_64x28 tfu:$(FROZEN_TOP_DEF):tfu_bank

eco-frozen-check-fault:
	@mkdir -p $(ECO_FAULTS)
	@for fault in $(ECO_FROZEN_FAULTS); do \
	  level=$${fault%%:*}; rest=$${fault#*:}; frozen=$${rest%%:*}; master=$${rest#*:}; \
	  def=$(ECO_FAULTS)/$${level}_moved.def; log=$(ECO_FAULTS)/$${level}_moved.log; \
	  python3 tests/faults/def_fault.py --def $$frozen --out $$def --shift $$master 54 0 || exit 1; \
	  if $(call eco_frozen_run,--level $$level $$frozen $$def) > $$log; then \
	    cat $$log; echo "$@: the moved $$master passed"; exit 1; fi; \
	  grep '^eco-frozen:' $$log; \
	  if ! grep -q "^eco-frozen: $$level macro .* differs" $$log || ! grep -q " 1 difference$$" $$log; then \
	    echo "$@: the check failed, but not on the one moved $$master"; exit 1; fi; \
	  echo "$@: the moved $$master was found"; \
	done

# abstracts: the ECO's LEF of each level must be the frozen one

ECO_LEF_PAIRS := tfu_bank:build/tfu_bank/abstract/tfu_bank.lef:$(ECO)/tfu_bank/abstract/tfu_bank.lef \
  tfu:build/tfu/abstract/tfu.lef:$(ECO)/tfu/abstract/tfu.lef

eco-lef-check:
	@for pair in $(ECO_LEF_PAIRS); do \
	  level=$${pair%%:*}; rest=$${pair#*:}; \
	  tclsh eco/lef_compare.tcl $$level $${rest%%:*} $${rest#*:} || exit 1; done

# A copy of the bank's ECO abstract with one pin shape moved must fail.
eco-lef-check-fault:
	@mkdir -p $(ECO_FAULTS)
	@awk '/^  PIN return_valid$$/ { pin = 1 } pin && /^ *RECT / { $$2 = $$2 + 1; $$4 = $$4 + 1; pin = 0 } { print }' \
	  $(ECO)/tfu_bank/abstract/tfu_bank.lef > $(ECO_FAULTS)/tfu_bank_pin_moved.lef
	@if tclsh eco/lef_compare.tcl tfu_bank build/tfu_bank/abstract/tfu_bank.lef $(ECO_FAULTS)/tfu_bank_pin_moved.lef \
	    > $(ECO_FAULTS)/lef.log; then cat $(ECO_FAULTS)/lef.log; echo "$@: the moved pin passed"; exit 1; fi
	@grep 'differs' $(ECO_FAULTS)/lef.log | head -3
	@grep -q 'FAIL' $(ECO_FAULTS)/lef.log && echo "$@: the moved pin was found"
