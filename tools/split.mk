# Derivative with each data way in two 256x64 SRAMs, on the updated kit.
# Every stage is the release's own target, run by a second make with the
# derivative's folders, settings, SRAMs and kit.

SPLIT := build/split
SPLIT_KIT := $(SPLIT)/kit/lib
SPLIT_SRAMS := fakeram_256x64 fakeram7_64x28 fakeram7_64x21
SPLIT_MODELS := $(filter-out %/fakeram_256x128.v,$(sort $(wildcard tb/models/*.v))) designs/models/fakeram_256x64.v

# The updated kit's Liberty under the kit's file names, beside the SRAMs'
# own views, so that one folder serves every corner list.
$(SPLIT)/kit.inputs: FORCE | eco-kit
	$(call stamp_inputs,$@,$(ECO_LIBS_SS) $(ECO_LIBS_TT) $(ECO_LIBS_FF),$(SPLIT_SRAMS) $(KIT_LIB_DIR))

$(SPLIT_KIT)/done: $(SPLIT)/kit.inputs
	@rm -rf $(SPLIT_KIT) && mkdir -p $(SPLIT_KIT)
	@for lib in $(ECO_LIBS_SS) $(ECO_LIBS_TT) $(ECO_LIBS_FF); do ln -s $(CURDIR)/$$lib $(SPLIT_KIT)/; done
	@for sram in $(SPLIT_SRAMS); do ln -s $(KIT_LIB_DIR)/$$sram.lib $(SPLIT_KIT)/; done
	@touch $@

# banned cells of the kit update, kept out of synthesis and layout
split_banned = $(shell awk '/_ASAP7_75t_/ { print $$1 }' $(ECO_BANNED))

# The platform folder is given in full, because the GDS merge finds the
# LEF files from the DEF's folder.
SPLIT_KIT_VARS = \
  PLATFORM_DIR=$(CURDIR)/$(ECO_PLATFORM) \
  KIT_LIB_DIR=$(CURDIR)/$(SPLIT_KIT) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(split_banned)" \
  PNR_DONT_USE="$(PNR_DONT_USE) $(split_banned)"

SPLIT_BANK_VARS = $(SPLIT_KIT_VARS) \
  TFU_BANK=$(SPLIT)/tfu_bank \
  TFU_BANK_SETTINGS=flow/tfu_bank_split/settings.tcl \
  TFU_BANK_SIGNOFF=signoff/tfu_bank_split.toml \
  TFU_BANK_SRAMS="$(SPLIT_SRAMS)" \
  TFU_BANK_RTL="$(subst rtl/tfu_data_ram.sv,rtl/split/tfu_data_ram.sv,$(TFU_BANK_RTL))" \
  TFU_BANK_ABSTRACT=$(SPLIT)/tfu_bank/abstract

# The top's folder and settings can be given for a trial layout.
SPLIT_TOP ?= $(SPLIT)/tfu
SPLIT_TOP_SETTINGS ?= flow/tfu_split/settings.tcl

SPLIT_TOP_VARS = $(SPLIT_BANK_VARS) \
  TFU=$(SPLIT_TOP) \
  TFU_SETTINGS=$(SPLIT_TOP_SETTINGS) \
  TFU_SIGNOFF=signoff/tfu_split.toml \
  TFU_BANK_GDS=$(SPLIT)/tfu_bank/6_final.gds

SPLIT_PREREQUISITES := $(SPLIT_KIT)/done $(ECO_PLATFORM)/setRC.tcl

.PHONY: split-kit

split-kit: $(SPLIT_PREREQUISITES)

# tfu_bank_split-STAGE and tfu_split-STAGE run the release's tfu_bank-STAGE
# and tfu-STAGE, such as tfu_bank_split-place or tfu_split-final.
tfu_bank_split-%: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory tfu_bank-$* $(SPLIT_BANK_VARS)

tfu_split-%: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory tfu-$* $(SPLIT_TOP_VARS)

tfu_bank_split-equivalence: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory tfu_bank-equivalence $(SPLIT_BANK_VARS) EQ=$(SPLIT)/eqcheck \
	  TFU_BANK_EQ_FLOW=$(SPLIT)/tfu_bank TFU_BANK_EQ_DESIGN=designs/tfu_bank_split.json

tfu_split-equivalence: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory tfu-equivalence $(SPLIT_TOP_VARS) EQ=$(SPLIT)/eqcheck \
	  TFU_EQ_FLOW=$(SPLIT)/tfu TFU_EQ_DESIGN=designs/tfu_split.json

# bench runs, bad-RTL cases and X check of the derivative's RTL and netlists
SPLIT_SIM_VARS = SIM_DESIGN=designs/tfu_split.json SIM=$(SPLIT)/sim SIM_MODELS="$(SPLIT_MODELS)"

split-sim-%: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory sim-$* $(SPLIT_TOP_VARS) $(SPLIT_SIM_VARS)

split-sim-xcheck-routed: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory sim-xcheck $(SPLIT_TOP_VARS) $(SPLIT_SIM_VARS) \
	  XCHECK_NETLIST="$(SPLIT)/tfu/6_final.v $(SPLIT)/tfu_bank/6_final.v"

# own checks on the derivative's routed levels
SPLIT_OWN_VARS = $(SPLIT_TOP_VARS) OWN=$(SPLIT)/own OWN_BANK=$(SPLIT)/tfu_bank OWN_TOP=$(SPLIT)/tfu \
  SCAN_SRAMS="$(filter designs/models/% tb/models/fakeram%,$(SPLIT_MODELS))" FLAT_SRAMS="$(SPLIT_SRAMS)" \
  SCAN_TOP_STAGE=6_final VT_TOP_STAGE=6_final FLAT_TOP_STAGE=6_final \
  LATENCY_LOGS="$(SPLIT)/sim/verilator/runs/*latency*.log" $(SPLIT_SIM_VARS)

split-own-%: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory $* $(SPLIT_OWN_VARS)

# the routed bank's floorplan targets, utilization within 53% to 55% among them
tfu_bank_split-check-routed: $(SPLIT_PREREQUISITES)
	@$(MAKE) --no-print-directory tfu_bank-check $(SPLIT_BANK_VARS) TFU_BANK_CHECK_STAGE=6_final

# The routed bank held to at least 60% must fail on utilization.
SPLIT_FAULTS := $(SPLIT)/faults

tfu_bank_split-check-fault: $(SPLIT_PREREQUISITES)
	@mkdir -p $(SPLIT_FAULTS)
	@printf 'source flow/tfu_bank/config.tcl\nset check_utilization_min 0.60\n' > $(SPLIT_FAULTS)/check_config.tcl
	@if $(MAKE) --no-print-directory tfu_bank-check $(SPLIT_BANK_VARS) TFU_BANK_CHECK_STAGE=6_final \
	    TFU_BANK_CHECK_CONFIG=$(SPLIT_FAULTS)/check_config.tcl > $(SPLIT_FAULTS)/check.log 2>&1; then \
	  echo "$@: a 60% lower bound passed"; exit 1; fi
	@grep '^FAIL' $(SPLIT_FAULTS)/check.log
	@grep -q '^FAIL utilization_min' $(SPLIT_FAULTS)/check.log && echo "$@: a 60% lower bound failed as it must"
