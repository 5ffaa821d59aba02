# Late kit update: ECO of both levels on copies of the frozen routed
# databases, with the updated kit views of eco/kit.mk

ECO_BANK := $(ECO)/tfu_bank
ECO_TOP := $(ECO)/tfu
ECO_THREADS ?= 8
eco_pnr_run = $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit -log $(2) $(1)

# The frozen scripts read setRC.tcl and the extraction rules from
# PLATFORM_DIR, so the ECO runs on a copy of the platform folder that links
# every file of the kit but those two, which are the updated ones.
ECO_PLATFORM := $(ECO)/platform

$(ECO)/platform.inputs: FORCE | $(ECO_SET_RC) $(ECO_RCX_RULES)
	$(call stamp_inputs,$@,$(ECO_SET_RC) $(ECO_RCX_RULES),$(PLATFORM_DIR))

$(ECO_PLATFORM)/setRC.tcl: $(ECO)/platform.inputs
	@rm -rf $(ECO_PLATFORM) && mkdir -p $(ECO_PLATFORM)
	@for entry in $(PLATFORM_DIR)/*; do ln -s $$entry $(ECO_PLATFORM)/; done
	@rm $(ECO_PLATFORM)/setRC.tcl $(ECO_PLATFORM)/rcx_patterns.rules
	@cp $(ECO_SET_RC) $(ECO_RCX_RULES) $(ECO_PLATFORM)/

ECO_KIT_INPUTS := $(ECO_PLATFORM)/setRC.tcl $(ECO_LIBS_SS) $(ECO_LIBS_FF) $(ECO_BANNED) eco/common.tcl

ECO_ENV = \
  PLATFORM_DIR=$(ECO_PLATFORM) \
  ECO_SET_RC=$(ECO_SET_RC) \
  ECO_RCX_RULES=$(ECO_RCX_RULES) \
  ECO_BANNED=$(ECO_BANNED) \
  NUM_CORES=$(ECO_THREADS) \
  CORNERS="SS FF"

.PHONY: eco-bank eco-bank-views eco-top eco-top-views eco-top-check eco-images

# bank

eco-bank: $(ECO_BANK)/6_final.gds

ECO_BANK_ENV = $(TFU_BANK_PNR_ENV) $(ECO_ENV) \
  LIB_FILES="$(ECO_LIBS_SS)" \
  SS_LIB_FILES="$(ECO_LIBS_SS)" \
  FF_LIB_FILES="$(ECO_LIBS_FF)" \
  RESULTS_DIR=$(ECO_BANK) \
  REPORTS_DIR=$(ECO_BANK)/reports \
  LOG_DIR=$(ECO_BANK)/logs \
  ECO_INPUT_DB=$(ECO_BANK)/0_frozen.odb

$(ECO_BANK)/0_frozen.odb: $(TFU_BANK)/6_final.odb
	@mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/reports
	@cmp -s $< $@ || cp $< $@

$(ECO_BANK)/6_final.inputs: FORCE | $(ECO_BANK)/0_frozen.odb $(ECO_KIT_INPUTS)
	$(call stamp_inputs,$@,$(ECO_BANK)/0_frozen.odb eco/tfu_bank.tcl $(TFU_BANK_COMMON_TCL) $(TFU_BANK_STAGE_TCL) $(TFU_BANK_SDC) $(ECO_KIT_INPUTS),$(PNR_VERSION) $(ECO_BANK_ENV))

$(ECO_BANK)/6_final.odb: $(ECO_BANK)/6_final.inputs
	@echo "tfu_bank: ECO"
	@$(ECO_BANK_ENV) $(call eco_pnr_run,eco/tfu_bank.tcl,$(ECO_BANK)/logs/6_final.log) > /dev/null \
	  || { tail -30 $(ECO_BANK)/logs/6_final.log; exit 1; }
	@grep -E '^(eco|6_final)' $(ECO_BANK)/logs/6_final.log
	@cp $(TFU_BANK)/reports/scan_chains.txt $(ECO_BANK)/reports/

$(ECO_BANK)/6_gds.inputs: FORCE | $(ECO_BANK)/6_final.odb
	$(call stamp_inputs,$@,$(ECO_BANK)/6_final.def flow/common/gds_merge.py $(TFU_BANK_GDS_LIBS) $(KLAYOUT_TECH),$(TFU_BANK_SRAMS))

$(ECO_BANK)/6_final.gds: $(ECO_BANK)/6_gds.inputs
	@$(PYTHON) flow/common/gds_merge.py --def $(ECO_BANK)/6_final.def --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TFU_BANK_SRAMS)) --gds $(TFU_BANK_GDS_LIBS) \
	  --allow-empty 'fakeram.*' --out $(ECO_BANK)/6_final.tmp.gds \
	  > $(ECO_BANK)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_BANK)/logs/6_gds.log; exit 1; }
	@mv $(ECO_BANK)/6_final.tmp.gds $@
	@tail -1 $(ECO_BANK)/logs/6_gds.log

# bank views on the updated kit, one corner a session

ECO_BANK_ABSTRACT := $(ECO_BANK)/abstract

eco-bank-views: $(ECO_BANK_ABSTRACT)/tfu_bank.lef $(foreach corner,SS TT FF,$(ECO_BANK_ABSTRACT)/tfu_bank_$(corner).lib)

$(ECO_BANK_ABSTRACT)/tfu_bank.inputs: FORCE | $(ECO_BANK)/6_final.odb
	$(call stamp_inputs,$@,$(ECO_BANK)/6_final.odb $(TFU_BANK_FLOW)/abstract.tcl $(TFU_BANK_FLOW)/config.tcl flow/common/setup.tcl,$(PNR_VERSION))

$(ECO_BANK_ABSTRACT)/tfu_bank.lef: $(ECO_BANK_ABSTRACT)/tfu_bank.inputs
	@$(ECO_BANK_ENV) ABSTRACT_DB=$(ECO_BANK)/6_final.odb ABSTRACT_LEF=$@ CORNERS= \
	  $(call eco_pnr_run,$(TFU_BANK_FLOW)/abstract.tcl,$(ECO_BANK)/logs/abstract.log) > /dev/null \
	  || { tail -20 $(ECO_BANK)/logs/abstract.log; exit 1; }
	@tclsh eco/lef_compare.tcl tfu_bank $(TFU_BANK_ABSTRACT)/tfu_bank.lef $@

$(ECO_BANK_ABSTRACT)/tfu_bank_%.inputs: FORCE | $(ECO_BANK)/6_final.odb $(TFU_BANK_VIEW_SDC)
	$(call stamp_inputs,$@,$(ECO_BANK)/6_final.odb $(ECO_BANK)/6_final.spef $(TFU_BANK_VIEW_SDC) $(TFU_BANK_FLOW)/timing_view.tcl flow/common/setup.tcl $(call eco_kit_libs,$(call asap7_libs,$*)),$(PNR_VERSION))

$(ECO_BANK_ABSTRACT)/tfu_bank_%.lib: $(ECO_BANK_ABSTRACT)/tfu_bank_%.inputs
	@$(ECO_BANK_ENV) CORNERS= LIB_FILES="$(call eco_kit_libs,$(call asap7_libs,$*))" SDC_FILE=$(TFU_BANK_VIEW_SDC) \
	  ABSTRACT_DB=$(ECO_BANK)/6_final.odb VIEW_SPEF=$(ECO_BANK)/6_final.spef VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(call eco_pnr_run,$(TFU_BANK_FLOW)/timing_view.tcl,$(ECO_BANK)/logs/timing_view_$*.log) > /dev/null \
	  || { tail -20 $(ECO_BANK)/logs/timing_view_$*.log; exit 1; }

.PRECIOUS: $(ECO_BANK_ABSTRACT)/tfu_bank_%.inputs

# top, against the bank's ECO views

eco-top: $(ECO_TOP)/6_final.gds

ECO_BANK_LEF := $(ECO_BANK_ABSTRACT)/tfu_bank.lef
ECO_TOP_ENV = $(TFU_PNR_ENV) $(ECO_ENV) \
  ADDITIONAL_LEFS=$(ECO_BANK_LEF) \
  LIB_FILES="$(ECO_LIBS_SS)" \
  ADDITIONAL_LIBS=$(ECO_BANK_ABSTRACT)/tfu_bank_SS.lib \
  SS_LIB_FILES="$(ECO_LIBS_SS) $(ECO_BANK_ABSTRACT)/tfu_bank_SS.lib" \
  FF_LIB_FILES="$(ECO_LIBS_FF) $(ECO_BANK_ABSTRACT)/tfu_bank_FF.lib" \
  RESULTS_DIR=$(ECO_TOP) \
  REPORTS_DIR=$(ECO_TOP)/reports \
  CLOCK_TREE_BUILT=1

$(ECO_TOP)/0_frozen.odb: $(TFU)/6_final.odb
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@cmp -s $< $@ || cp $< $@

$(ECO_TOP)/6_final.inputs: FORCE | $(ECO_TOP)/0_frozen.odb $(ECO_KIT_INPUTS) eco-bank-views
	$(call stamp_inputs,$@,$(ECO_TOP)/0_frozen.odb eco/tfu.tcl $(ECO_KIT_INPUTS) $(TFU_PNR_INPUTS) $(TFU_FLOW)/figures.tcl \
	  $(ECO_BANK_LEF) $(ECO_BANK_ABSTRACT)/tfu_bank_SS.lib $(ECO_BANK_ABSTRACT)/tfu_bank_FF.lib,$(PNR_VERSION) $(ECO_TOP_ENV))

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.inputs
	@echo "tfu: ECO"
	@$(ECO_TOP_ENV) INPUT_DB=$(ECO_TOP)/0_frozen.odb $(call eco_pnr_run,eco/tfu.tcl,$(ECO_TOP)/logs/6_final.log) > /dev/null \
	  || { tail -30 $(ECO_TOP)/logs/6_final.log; exit 1; }
	@grep -E '^(eco|6_final)' $(ECO_TOP)/logs/6_final.log
	@cp $(TFU)/reports/3_place_scan.txt $(ECO_TOP)/reports/

$(ECO_TOP)/6_gds.inputs: FORCE | $(ECO_TOP)/6_final.odb $(ECO_BANK)/6_final.gds
	$(call stamp_inputs,$@,$(ECO_TOP)/6_final.def flow/common/gds_merge.py $(TFU_FLOW)/gds_partitions.py $(TFU_CELL_GDS) $(ECO_BANK)/6_final.gds $(ECO_BANK_LEF) $(KLAYOUT_TECH),)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_gds.inputs
	@{ $(PYTHON) flow/common/gds_merge.py --def $(ECO_TOP)/6_final.def --lyt $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ECO_BANK_LEF) --gds $(TFU_CELL_GDS) --allow-empty tfu_bank \
	    --out $(ECO_TOP)/6_final.cells.gds \
	  && $(PYTHON) $(TFU_FLOW)/gds_partitions.py --gds $(ECO_TOP)/6_final.cells.gds --def $(ECO_TOP)/6_final.def \
	    --partition tfu_bank=$(ECO_BANK)/6_final.gds --out $(ECO_TOP)/6_final.tmp.gds; } \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	@rm -f $(ECO_TOP)/6_final.cells.gds
	@mv $(ECO_TOP)/6_final.tmp.gds $@
	@grep '^gds:.*top cell' $(ECO_TOP)/logs/6_gds.log

# top views on the updated kit

ECO_TOP_ABSTRACT := $(ECO_TOP)/abstract

eco-top-views: $(ECO_TOP_ABSTRACT)/tfu.lef $(foreach corner,SS TT FF,$(ECO_TOP_ABSTRACT)/tfu_$(corner).lib)

$(ECO_TOP_ABSTRACT)/tfu.inputs: FORCE | $(ECO_TOP)/6_final.odb
	$(call stamp_inputs,$@,$(ECO_TOP)/6_final.odb $(TFU_FLOW)/abstract.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(ECO_TOP_ENV))

$(ECO_TOP_ABSTRACT)/tfu.lef: $(ECO_TOP_ABSTRACT)/tfu.inputs
	@$(ECO_TOP_ENV) CORNERS= INPUT_DB=$(ECO_TOP)/6_final.odb ABSTRACT_LEF=$@ \
	  $(call eco_pnr_run,$(TFU_FLOW)/abstract.tcl,$(ECO_TOP)/logs/abstract.log) > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/abstract.log; exit 1; }
	@tclsh eco/lef_compare.tcl tfu $(TFU_ABSTRACT)/tfu.lef $@

$(ECO_TOP_ABSTRACT)/tfu_%.inputs: FORCE | $(ECO_TOP)/6_final.odb $(TFU_VIEW_SDC) $(ECO_BANK_ABSTRACT)/tfu_bank_%.lib
	$(call stamp_inputs,$@,$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(TFU_VIEW_SDC) $(ECO_BANK_ABSTRACT)/tfu_bank_$*.lib $(TFU_FLOW)/timing_view.tcl $(TFU_PNR_INPUTS) $(call eco_kit_libs,$(call asap7_libs,$*)),$(PNR_VERSION))

$(ECO_TOP_ABSTRACT)/tfu_%.lib: $(ECO_TOP_ABSTRACT)/tfu_%.inputs
	@$(ECO_TOP_ENV) CORNERS= LIB_FILES="$(call eco_kit_libs,$(call asap7_libs,$*))" ADDITIONAL_LIBS=$(ECO_BANK_ABSTRACT)/tfu_bank_$*.lib \
	  SDC_FILE=$(TFU_VIEW_SDC) INPUT_DB=$(ECO_TOP)/6_final.odb \
	  VIEW_SPEF=$(ECO_TOP)/6_final.spef VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(call eco_pnr_run,$(TFU_FLOW)/timing_view.tcl,$(ECO_TOP)/logs/timing_view_$*.log) > /dev/null \
	  || { tail -20 $(ECO_TOP)/logs/timing_view_$*.log; exit 1; }

.PRECIOUS: $(ECO_TOP_ABSTRACT)/tfu_%.inputs

# floorplan targets of the ECO top: channels, keep-out, routing layers
eco-top-check: $(ECO_TOP)/6_final.odb
	@$(TFU_PNR_ENV) CHECK_DEF=$(ECO_TOP)/6_final.def CHECK_CONFIG=$(TFU_FLOW)/config.tcl \
	  $(LAYPNR) -threads 1 -no_splash -exit -log $(ECO_TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  > /dev/null; status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(ECO_TOP)/logs/check_floorplan.log; exit $$status

# pictures of both ECO databases, and the monitor site of the ECO top with
# 20 um around its 15 um square
ECO_MONITOR_AREA ?= 483.33 90.63 538.33 145.63

eco-images: $(ECO_BANK)/6_final.odb $(ECO_TOP)/6_final.odb
	@$(TFU_BANK_PNR_ENV) IMAGE_DEF=$(CURDIR)/$(ECO_BANK)/6_final.def IMAGE_FILE=$(CURDIR)/$(ECO_BANK)/reports/6_final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit eco/image.tcl > $(ECO_BANK)/logs/image.log 2>&1 \
	  || { tail -10 $(ECO_BANK)/logs/image.log; exit 1; }
	@$(TFU_PNR_ENV) ADDITIONAL_LEFS=$(ECO_BANK_LEF) IMAGE_DEF=$(CURDIR)/$(ECO_TOP)/6_final.def IMAGE_FILE=$(CURDIR)/$(ECO_TOP)/reports/6_final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit eco/image.tcl > $(ECO_TOP)/logs/image.log 2>&1 \
	  || { tail -10 $(ECO_TOP)/logs/image.log; exit 1; }
	@$(TFU_PNR_ENV) ADDITIONAL_LEFS=$(ECO_BANK_LEF) IMAGE_DEF=$(CURDIR)/$(ECO_TOP)/6_final.def \
	  IMAGE_FILE=$(CURDIR)/$(ECO_TOP)/reports/monitor_site.png IMAGE_AREA="$(ECO_MONITOR_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit eco/image.tcl > $(ECO_TOP)/logs/image_monitor.log 2>&1 \
	  || { tail -10 $(ECO_TOP)/logs/image_monitor.log; exit 1; }
	@ls $(ECO_BANK)/reports/6_final.png $(ECO_TOP)/reports/6_final.png $(ECO_TOP)/reports/monitor_site.png
