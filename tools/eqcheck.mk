# Equivalence of each level's netlist with its RTL

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

EQCHECK ?= eqcheck
EQ_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
EQ := build/eqcheck
EQ_WALL_S ?= 540

# The proved netlist is written from the placed database (scan chains
# stitched) when that was saved after the synthesized netlist. An older
# database comes from an earlier synthesis, so the synthesized netlist is
# proved instead, and also while the placement has not been run.
eq_netlist = $(if $(wildcard $(EQ)/$($(1)_LEVEL)/placed.v),$(EQ)/$($(1)_LEVEL)/placed.v,$($(1)_FLOW)/1_synth.v)
eq_kind = $(if $(wildcard $(EQ)/$($(1)_LEVEL)/placed.v),placed with scan chains from $($(1)_PLACED),synthesized)

# $(call eq_export,LEVEL)
define eq_export
	@mkdir -p $(EQ)/$($(1)_LEVEL)
	@if [ -f $($(1)_PLACED) ] && [ $($(1)_PLACED) -nt $($(1)_FLOW)/1_synth.v ]; then \
	  if [ ! -f $@ ] || [ $($(1)_PLACED) -nt $@ ]; then \
	    printf 'read_db %s\nwrite_verilog %s\n' $($(1)_PLACED) $@ > $(EQ)/$($(1)_LEVEL)/export.tcl; \
	    $(LAYPNR) -threads $(THREADS) -no_splash -exit $(EQ)/$($(1)_LEVEL)/export.tcl > $(EQ)/$($(1)_LEVEL)/export.log 2>&1 \
	      || { cat $(EQ)/$($(1)_LEVEL)/export.log; rm -f $@; exit 1; }; \
	  fi; \
	else rm -f $@; fi
endef

# $(call eq_env,LEVEL,FOLDER) for the level's *_EQ_ variables
eq_env = EQ_NAME=$($(1)_NAME) EQ_DESIGN=$($(1)_DESIGN) \
  EQ_NETLIST=$(call eq_netlist,$(1)) EQ_KIND="$(call eq_kind,$(1))" \
  EQ_STAGES=$($(1)_FLOW)/reports/synth/stages EQ_LIBS="$($(1)_LIBS)" \
  EQ_BOXES="$($(1)_BOXES)" EQ_BOX_LIBS="$($(1)_BOX_LIBS)" \
  EQ_FOLDER=$(2) EQ_WALL_S=$(EQ_WALL_S) THREADS=$(THREADS) GATESYN=$(GATESYN) EQCHECK=$(EQCHECK)

eq_inputs = $(call eq_netlist,$(1)) $($(1)_DESIGN) $(shell python3 $(TOOLS_DIR)/eqcheck_job.py files $($(1)_DESIGN)) \
  $($(1)_LIBS) $($(1)_BOX_LIBS) $(TOOLS_DIR)/eqcheck.sh $(TOOLS_DIR)/eqcheck_job.py

# A fault run passes only when the check finds the changed gate (exit 1).
define eq_expect_fault
	@status=0; $(call eq_env,$(1),$(2)) EQ_NAME=$@ EQ_FAULT=1 $(TOOLS_DIR)/eqcheck.sh || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: the changed gate was found"; \
	else echo "$@: the changed gate was not found (exit $$status)"; exit 1; fi
endef

.PHONY: tfu_bank-equivalence tfu_bank-equivalence-fault tfu-equivalence tfu-equivalence-fault

# bank partition

TFU_BANK_EQ_NAME := tfu_bank-equivalence
TFU_BANK_EQ_LEVEL := tfu_bank
TFU_BANK_EQ_DESIGN := designs/tfu_bank.json
TFU_BANK_EQ_FLOW ?= build/tfu_bank
TFU_BANK_EQ_PLACED ?= $(TFU_BANK_EQ_FLOW)/3_place.odb
TFU_BANK_EQ_LIBS = $(LIBS_SS) $(call sram_libs,$(TFU_BANK_SRAMS))
TFU_BANK_EQ_BOXES :=
TFU_BANK_EQ_BOX_LIBS :=

tfu_bank-equivalence: $(EQ)/tfu_bank/proved
	@cat $<

$(EQ)/tfu_bank/placed.v: $(TFU_BANK_EQ_FLOW)/1_synth.v FORCE
	$(call eq_export,TFU_BANK_EQ)

$(EQ)/tfu_bank/inputs: $(TFU_BANK_EQ_FLOW)/1_synth.v $(EQ)/tfu_bank/placed.v FORCE
	$(call stamp_inputs,$@,$(call eq_inputs,TFU_BANK_EQ),$(EQ_VERSION) $(SYNTH_VERSION) $(call eq_env,TFU_BANK_EQ,$(EQ)/tfu_bank))

$(EQ)/tfu_bank/proved: $(EQ)/tfu_bank/inputs
	@rm -f $@
	@$(call eq_env,TFU_BANK_EQ,$(EQ)/tfu_bank) $(TOOLS_DIR)/eqcheck.sh > $(EQ)/tfu_bank.log 2>&1 \
	  || { cat $(EQ)/tfu_bank.log; exit 1; }
	@cp $(EQ)/tfu_bank/verdict.txt $@

tfu_bank-equivalence-fault: $(TFU_BANK_EQ_FLOW)/1_synth.v $(EQ)/tfu_bank/placed.v
	$(call eq_expect_fault,TFU_BANK_EQ,$(EQ)/tfu_bank_fault)

# top level, with the banks as boxes

TFU_EQ_NAME := tfu-equivalence
TFU_EQ_LEVEL := tfu
TFU_EQ_DESIGN := design.json
TFU_EQ_FLOW ?= build/tfu
TFU_EQ_PLACED ?= $(TFU_EQ_FLOW)/3_place.odb
TFU_EQ_LIBS = $(LIBS_SS)
TFU_EQ_BOXES := tfu_bank
TFU_EQ_BOX_LIBS = $(TFU_BANK_LIB)

tfu-equivalence: $(EQ)/tfu/proved
	@cat $<

$(EQ)/tfu/placed.v: $(TFU_EQ_FLOW)/1_synth.v FORCE
	$(call eq_export,TFU_EQ)

$(EQ)/tfu/inputs: $(TFU_EQ_FLOW)/1_synth.v $(EQ)/tfu/placed.v FORCE
	$(call stamp_inputs,$@,$(call eq_inputs,TFU_EQ),$(EQ_VERSION) $(SYNTH_VERSION) $(call eq_env,TFU_EQ,$(EQ)/tfu))

$(EQ)/tfu/proved: $(EQ)/tfu/inputs
	@rm -f $@
	@$(call eq_env,TFU_EQ,$(EQ)/tfu) $(TOOLS_DIR)/eqcheck.sh > $(EQ)/tfu.log 2>&1 \
	  || { cat $(EQ)/tfu.log; exit 1; }
	@cp $(EQ)/tfu/verdict.txt $@

tfu-equivalence-fault: $(TFU_EQ_FLOW)/1_synth.v $(EQ)/tfu/placed.v
	$(call eq_expect_fault,TFU_EQ,$(EQ)/tfu_fault)
