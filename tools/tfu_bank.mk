# Stages of the bank partition tfu_bank

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

TFU_BANK := build/tfu_bank
TFU_BANK_FLOW := flow/tfu_bank

# A derivative's settings file, which its sessions read over config.tcl.
# Every script in its folder is hashed into the stamps.
TFU_BANK_SETTINGS ?=
TFU_BANK_SETTINGS_TCL := $(if $(TFU_BANK_SETTINGS),$(sort $(wildcard $(dir $(TFU_BANK_SETTINGS))*.tcl)))
TFU_BANK_SIGNOFF ?= signoff/tfu_bank.toml
TFU_BANK_SRAMS := fakeram_256x128 fakeram7_64x28 fakeram7_64x21

TFU_BANK_RTL ?= rtl/tfu_pkg.sv rtl/tfu_bank.sv $(sort $(wildcard rtl/tfu_bank_*.sv)) \
  rtl/tfu_data_ram.sv rtl/tfu_tag_ram.sv rtl/tfu_reuse_ram.sv rtl/tfu_clock_gate.sv
TFU_BANK_SDC := constraints/tfu_bank.sdc
TFU_BANK_SHIFT_SDC := constraints/tfu_bank.shift.sdc

# kit files that every stage reads, hashed into each stamp
TFU_BANK_KIT := $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TFU_BANK_SRAMS)) $(call sram_libs,$(TFU_BANK_SRAMS)) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl /opt/signoff/sdc.tcl

# synthesis settings
TFU_BANK_SYNTH_EFFORT ?= high
TFU_BANK_SYNTH_LEAK_PRICE ?= 0.04
TFU_BANK_SYNTH_EXTRA_DERATE ?= 0.05

TFU_BANK_SYNTH_ENV = \
  SYNTH_TOP=tfu_bank \
  SYNTH_RTL="$(TFU_BANK_RTL)" \
  SYNTH_SDC=$(TFU_BANK_SDC) \
  SYNTH_LIBS="$(LIBS_SS)" \
  SYNTH_MACRO_LIBS="$(call sram_libs,$(TFU_BANK_SRAMS))" \
  SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TFU_BANK_SRAMS))" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(TFU_BANK_SYNTH_EFFORT) \
  SYNTH_LEAK_PRICE=$(TFU_BANK_SYNTH_LEAK_PRICE) \
  SYNTH_EXTRA_DERATE=$(TFU_BANK_SYNTH_EXTRA_DERATE) \
  SYNTH_CAPPED_FLAVOUR=*_SL \
  SYNTH_CAPPED_SHARE=0.32 \
  SYNTH_NETLIST=$(TFU_BANK)/1_synth.v \
  SYNTH_REPORTS=$(TFU_BANK)/reports/synth

# layout environment, in the flow's variable names
TFU_BANK_PNR_ENV = \
  DESIGN_NAME=tfu_bank \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=$(TFU_BANK_FLOW) \
  COMMON_DIR=flow/common \
  TECH_LEF=$(TECH_LEF) \
  SC_LEF="$(SC_LEF)" \
  ADDITIONAL_LEFS="$(call sram_lefs,$(TFU_BANK_SRAMS))" \
  LIB_FILES="$(LIBS_SS)" \
  ADDITIONAL_LIBS="$(call sram_libs,$(TFU_BANK_SRAMS))" \
  SDC_FILE=$(TFU_BANK_SDC) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  RESULTS_DIR=$(TFU_BANK) \
  REPORTS_DIR=$(TFU_BANK)/reports \
  LOG_DIR=$(TFU_BANK)/logs \
  NUM_CORES=$(THREADS) \
  LAYOUT_HOOK=$(TOOLS_DIR)/tfu_bank_layout_hook.tcl$(if $(TFU_BANK_SETTINGS), LEVEL_SETTINGS=$(TFU_BANK_SETTINGS))

# From the clock tree on, every stage repairs and reports at SS and FF.
TFU_BANK_CORNER_ENV = \
  CORNERS="SS FF" \
  SS_LIB_FILES="$(LIBS_SS)" \
  FF_LIB_FILES="$(LIBS_FF)"

.PHONY: tfu_bank-synth tfu_bank-floorplan tfu_bank-place tfu_bank-cts tfu_bank-route tfu_bank-final tfu_bank-views \
  tfu_bank-abstract tfu_bank-check tfu_bank-early tfu_bank-images

# 1 synthesis

tfu_bank-synth: $(TFU_BANK)/1_synth.v

$(TFU_BANK)/1_synth.inputs: FORCE
	$(call stamp_inputs,$@,$(TFU_BANK_RTL) $(TFU_BANK_SDC) $(TOOLS_DIR)/synth.tcl $(LIBS_SS) $(TFU_BANK_KIT),$(SYNTH_VERSION) $(TFU_BANK_SYNTH_ENV))

$(TFU_BANK)/1_synth.v: $(TFU_BANK)/1_synth.inputs
	@mkdir -p $(TFU_BANK)/logs
	@echo "tfu_bank: synthesis"
	@$(TFU_BANK_SYNTH_ENV) $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TFU_BANK)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TFU_BANK)/logs/1_synth.log; exit 1; }
	@grep '^synthesis:' $(TFU_BANK)/logs/1_synth.log

# 2 floorplan, power grid, pins and scan flops

TFU_BANK_COMMON_TCL := flow/common/setup.tcl flow/common/scan.tcl $(TOOLS_DIR)/tfu_bank_layout_hook.tcl $(TFU_BANK_SETTINGS_TCL)
TFU_BANK_FLOORPLAN_TCL := $(TFU_BANK_FLOW)/config.tcl $(TFU_BANK_FLOW)/floorplan.tcl $(TFU_BANK_FLOW)/macros.tcl $(TFU_BANK_FLOW)/pdn.tcl

tfu_bank-floorplan: $(TFU_BANK)/2_floorplan.odb

$(TFU_BANK)/2_floorplan.inputs: $(TFU_BANK)/1_synth.v FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_SDC) $(TFU_BANK_COMMON_TCL) $(TFU_BANK_FLOORPLAN_TCL) $(LIBS_SS) $(TFU_BANK_KIT),$(PNR_VERSION) $(TFU_BANK_PNR_ENV))

$(TFU_BANK)/2_floorplan.odb: $(TFU_BANK)/2_floorplan.inputs
	@mkdir -p $(TFU_BANK)/logs $(TFU_BANK)/reports
	@echo "tfu_bank: floorplan"
	@$(TFU_BANK_PNR_ENV) $(call pnr_run,$(TFU_BANK_FLOW)/floorplan.tcl,$(TFU_BANK)/logs/2_floorplan.log) > /dev/null \
	  || { tail -30 $(TFU_BANK)/logs/2_floorplan.log; exit 1; }
	@grep -E '^(scan|pins|Design area)' $(TFU_BANK)/logs/2_floorplan.log

# 3 placement, with the chains stitched

TFU_BANK_PLACE_TCL := $(TFU_BANK_FLOW)/config.tcl $(TFU_BANK_FLOW)/place.tcl

tfu_bank-place: $(TFU_BANK)/3_place.odb

$(TFU_BANK)/3_place.inputs: $(TFU_BANK)/2_floorplan.odb FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_SDC) $(TFU_BANK_COMMON_TCL) $(TFU_BANK_PLACE_TCL) $(LIBS_SS) $(TFU_BANK_KIT),$(PNR_VERSION) $(TFU_BANK_PNR_ENV))

$(TFU_BANK)/3_place.odb: $(TFU_BANK)/3_place.inputs
	@echo "tfu_bank: placement"
	@$(TFU_BANK_PNR_ENV) $(call pnr_run,$(TFU_BANK_FLOW)/place.tcl,$(TFU_BANK)/logs/3_place.log) > /dev/null \
	  || { tail -30 $(TFU_BANK)/logs/3_place.log; exit 1; }
	@grep -E '^(scan|placement)' $(TFU_BANK)/logs/3_place.log

# 4 clock tree, timing repair at SS and FF

TFU_BANK_STAGE_TCL := $(TFU_BANK_FLOW)/config.tcl $(TFU_BANK_FLOW)/figures.tcl

tfu_bank-cts: $(TFU_BANK)/4_cts.odb

$(TFU_BANK)/4_cts.inputs: $(TFU_BANK)/3_place.odb FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_SDC) $(TFU_BANK_COMMON_TCL) $(TFU_BANK_STAGE_TCL) $(TFU_BANK_FLOW)/cts.tcl $(LIBS_SS) $(LIBS_FF) $(TFU_BANK_KIT),$(PNR_VERSION) $(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV))

$(TFU_BANK)/4_cts.odb: $(TFU_BANK)/4_cts.inputs
	@echo "tfu_bank: clock tree"
	@$(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV) $(call pnr_run,$(TFU_BANK_FLOW)/cts.tcl,$(TFU_BANK)/logs/4_cts.log) > /dev/null \
	  || { tail -30 $(TFU_BANK)/logs/4_cts.log; exit 1; }
	@grep -E '^(cts|4_cts)' $(TFU_BANK)/logs/4_cts.log

# 5 routing and fill

tfu_bank-route: $(TFU_BANK)/5_route.odb

$(TFU_BANK)/5_route.inputs: $(TFU_BANK)/4_cts.odb FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_SDC) $(TFU_BANK_COMMON_TCL) $(TFU_BANK_STAGE_TCL) $(TFU_BANK_FLOW)/route.tcl $(LIBS_SS) $(LIBS_FF) $(TFU_BANK_KIT),$(PNR_VERSION) $(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV))

$(TFU_BANK)/5_route.odb: $(TFU_BANK)/5_route.inputs
	@echo "tfu_bank: routing"
	@$(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV) $(call pnr_run,$(TFU_BANK_FLOW)/route.tcl,$(TFU_BANK)/logs/5_route.log) > /dev/null \
	  || { tail -30 $(TFU_BANK)/logs/5_route.log; exit 1; }
	@grep -E '^5_' $(TFU_BANK)/logs/5_route.log

# 6 final database, DEF, netlist, parasitics and GDS. The GDS is streamed
# by KLayout with the kit's cell layouts. The SRAMs have no GDS in the kit
# and stay empty black boxes.

TFU_BANK_GDS_LIBS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON ?= python3

tfu_bank-final: $(TFU_BANK)/6_final.gds

$(TFU_BANK)/6_final.inputs: $(TFU_BANK)/5_route.odb FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_SDC) $(TFU_BANK_COMMON_TCL) $(TFU_BANK_STAGE_TCL) $(TFU_BANK_FLOW)/final.tcl $(LIBS_SS) $(LIBS_FF) $(TFU_BANK_KIT),$(PNR_VERSION) $(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV))

$(TFU_BANK)/6_final.odb: $(TFU_BANK)/6_final.inputs
	@echo "tfu_bank: final"
	@$(TFU_BANK_PNR_ENV) $(TFU_BANK_CORNER_ENV) $(call pnr_run,$(TFU_BANK_FLOW)/final.tcl,$(TFU_BANK)/logs/6_final.log) > /dev/null \
	  || { tail -30 $(TFU_BANK)/logs/6_final.log; exit 1; }
	@grep -E '^6_' $(TFU_BANK)/logs/6_final.log

$(TFU_BANK)/6_gds.inputs: $(TFU_BANK)/6_final.odb FORCE
	$(call stamp_inputs,$@,$(TFU_BANK)/6_final.def flow/common/gds_merge.py $(TFU_BANK_GDS_LIBS) $(KLAYOUT_TECH) $(TFU_BANK_KIT),$(TFU_BANK_SRAMS))

$(TFU_BANK)/6_final.gds: $(TFU_BANK)/6_gds.inputs
	@echo "tfu_bank: GDS"
	@$(PYTHON) flow/common/gds_merge.py --def $(TFU_BANK)/6_final.def --lyt $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call sram_lefs,$(TFU_BANK_SRAMS)) --gds $(TFU_BANK_GDS_LIBS) \
	  --allow-empty 'fakeram.*' --out $(TFU_BANK)/6_final.tmp.gds \
	  > $(TFU_BANK)/logs/6_gds.log 2>&1 || { tail -20 $(TFU_BANK)/logs/6_gds.log; exit 1; }
	@mv $(TFU_BANK)/6_final.tmp.gds $@
	@tail -1 $(TFU_BANK)/logs/6_gds.log

# Views for the top: the routed block's abstract LEF, and a Liberty view a
# corner, each written in a session with only that corner's cells loaded,
# from the constraints less their set_driving_cell lines.

TFU_BANK_ABSTRACT := $(TFU_BANK)/abstract
TFU_BANK_VIEW_CORNERS := SS TT FF
TFU_BANK_VIEW_SDC := $(TFU_BANK_ABSTRACT)/tfu_bank_views.sdc

tfu_bank-views: $(TFU_BANK_ABSTRACT)/tfu_bank.lef $(foreach corner,$(TFU_BANK_VIEW_CORNERS),$(TFU_BANK_ABSTRACT)/tfu_bank_$(corner).lib)
tfu_bank-abstract: tfu_bank-views

$(TFU_BANK_ABSTRACT)/tfu_bank.inputs: $(TFU_BANK)/6_final.odb FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK_FLOW)/abstract.tcl $(TFU_BANK_FLOW)/config.tcl flow/common/setup.tcl $(TFU_BANK_KIT),$(PNR_VERSION))

$(TFU_BANK_ABSTRACT)/tfu_bank.lef: $(TFU_BANK_ABSTRACT)/tfu_bank.inputs
	@echo "tfu_bank: abstract"
	@$(TFU_BANK_PNR_ENV) ABSTRACT_DB=$(TFU_BANK)/6_final.odb ABSTRACT_LEF=$@ \
	  $(call pnr_run,$(TFU_BANK_FLOW)/abstract.tcl,$(TFU_BANK)/logs/abstract.log) > /dev/null \
	  || { tail -20 $(TFU_BANK)/logs/abstract.log; exit 1; }

$(TFU_BANK_VIEW_SDC): $(TFU_BANK_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@

$(TFU_BANK_ABSTRACT)/tfu_bank_%.inputs: $(TFU_BANK)/6_final.odb $(TFU_BANK_VIEW_SDC) FORCE
	$(call stamp_inputs,$@,$< $(TFU_BANK)/6_final.spef $(TFU_BANK_VIEW_SDC) $(TFU_BANK_FLOW)/timing_view.tcl $(TFU_BANK_FLOW)/config.tcl flow/common/setup.tcl $(call asap7_libs,$*) $(TFU_BANK_KIT),$(PNR_VERSION))

$(TFU_BANK_ABSTRACT)/tfu_bank_%.lib: $(TFU_BANK_ABSTRACT)/tfu_bank_%.inputs
	@echo "tfu_bank: timing view $*"
	@$(TFU_BANK_PNR_ENV) LIB_FILES="$(call asap7_libs,$*)" SDC_FILE=$(TFU_BANK_VIEW_SDC) ABSTRACT_DB=$(TFU_BANK)/6_final.odb \
	  VIEW_SPEF=$(TFU_BANK)/6_final.spef VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(call pnr_run,$(TFU_BANK_FLOW)/timing_view.tcl,$(TFU_BANK)/logs/timing_view_$*.log) > /dev/null \
	  || { tail -20 $(TFU_BANK)/logs/timing_view_$*.log; exit 1; }

.PRECIOUS: $(TFU_BANK_ABSTRACT)/tfu_bank_%.inputs

# floorplan and scan targets of the placed bank, and sign-off's early check

# floorplan targets of the placed bank, or of a later stage by
# TFU_BANK_CHECK_STAGE (6_final for the routed bank)
TFU_BANK_CHECK_STAGE ?= 3_place
TFU_BANK_CHECK_CONFIG ?= $(TFU_BANK_FLOW)/config.tcl

tfu_bank-check: $(TFU_BANK)/$(TFU_BANK_CHECK_STAGE).odb
	@$(TFU_BANK_PNR_ENV) CHECK_DEF=$(TFU_BANK)/$(TFU_BANK_CHECK_STAGE).def CHECK_CONFIG=$(TFU_BANK_CHECK_CONFIG) \
	  $(LAYPNR) -threads 1 -no_splash -exit -log $(TFU_BANK)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  > /dev/null; status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(TFU_BANK)/logs/check_floorplan.log; exit $$status

tfu_bank-early: $(TFU_BANK)/3_place.odb
	$(SIGNOFF) run $(TFU_BANK_SIGNOFF) --early $(TFU_BANK)/3_place.def --out $(TFU_BANK)/early

# Pictures of each stage, drawn by OpenROAD from the stage's DEF because the
# layout tool draws none.

tfu_bank-images: $(TFU_BANK)/6_final.odb
	@for stage in 2_floorplan 3_place 6_final; do \
	  $(TFU_BANK_PNR_ENV) IMAGE_DEF=$(TFU_BANK)/$$stage.def IMAGE_FILE=$(TFU_BANK)/reports/$$stage.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit $(TFU_BANK_FLOW)/image.tcl > $(TFU_BANK)/logs/image_$$stage.log 2>&1 \
	    || { tail -10 $(TFU_BANK)/logs/image_$$stage.log; exit 1; }; \
	  echo "tfu_bank: $(TFU_BANK)/reports/$$stage.png"; \
	done

# Clock arrival by clock gate and hold slack by class, at SS and FF, each in
# a session of its own; by default on the tree before repair. Hold is counted
# under the repair's 5 ps margin.
TFU_BANK_CLOCK_STAGE ?= 4_cts_tree
TFU_BANK_CLOCK_REPORTS := $(TFU_BANK)/reports/clock

tfu_bank-clock-report: $(TFU_BANK)/4_cts.odb
	@mkdir -p $(TFU_BANK_CLOCK_REPORTS)
	@for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(LIBS_SS)"; else libs="$(LIBS_FF)"; fi; \
	  $(TFU_BANK_PNR_ENV) LIB_FILES="$$libs" INPUT_DB=$(TFU_BANK)/$(TFU_BANK_CLOCK_STAGE).odb \
	    CLOCK_REPORT=$(TFU_BANK_CLOCK_REPORTS)/$(TFU_BANK_CLOCK_STAGE)_$$corner CLOCK_HOLD_MARGIN=5 \
	    $(call pnr_run,scripts/clock_report.tcl,$(TFU_BANK)/logs/clock_report_$$corner.log) > /dev/null \
	    || { tail -20 $(TFU_BANK)/logs/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(clock-groups|hold-classes)' $(TFU_BANK)/logs/clock_report_$$corner.log | sed "s/^/$$corner /"; \
	done
