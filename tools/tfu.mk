# Stages of the top level tfu

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

TFU := build/tfu
TFU_FLOW := flow/tfu
TFU_SDC := constraints/tfu.sdc
TFU_SHIFT_SDC := constraints/tfu.shift.sdc

# The top's own RTL. The bank is a hardened block here: synthesis reads its
# port header and keeps it as a box.
TFU_NOT_OWN := rtl/tfu_pkg.sv rtl/tfu_bank% rtl/tfu_data_ram.sv rtl/tfu_tag_ram.sv rtl/tfu_reuse_ram.sv
TFU_RTL ?= rtl/tfu_pkg.sv rtl/tfu_bank.sv \
  $(filter-out $(TFU_NOT_OWN),$(sort $(wildcard rtl/tfu_*.sv))) rtl/tfu.sv

# The reset synchronizers need the kit's flop with an asynchronous clear,
# which the common list keeps out because it has no scan twin. Those flops
# stay off the chains.
TFU_SYNTH_DONT_USE := $(filter-out DFFASRHQNx1_%,$(SYNTH_DONT_USE))
TFU_PNR_DONT_USE := $(filter-out DFFASRHQNx1_%,$(PNR_DONT_USE))

# Bank views from the partition's flow, which its make include builds. An
# empty TFU_BANK_LIB keeps the bank a box without timing.
TFU_BANK_ABSTRACT ?= build/tfu_bank/abstract
TFU_BANK_LEF ?= $(TFU_BANK_ABSTRACT)/tfu_bank.lef
TFU_BANK_LIB ?= $(TFU_BANK_ABSTRACT)/tfu_bank_SS.lib

# synthesis settings
TFU_SYNTH_EFFORT ?= high
TFU_SYNTH_LEAK_PRICE ?= 0.04
TFU_SYNTH_EXTRA_DERATE ?= 0.05

TFU_SYNTH_ENV = \
  SYNTH_TOP=tfu \
  SYNTH_RTL="$(TFU_RTL)" \
  SYNTH_SDC=$(TFU_SDC) \
  SYNTH_LIBS="$(LIBS_SS)" \
  SYNTH_MACRO_LIBS="$(TFU_BANK_LIB)" \
  SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(TFU_BANK_LEF)" \
  SYNTH_BLACKBOXES="$(if $(TFU_BANK_LIB),,tfu_bank)" \
  SYNTH_DONT_USE="$(TFU_SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_EFFORT=$(TFU_SYNTH_EFFORT) \
  SYNTH_LEAK_PRICE=$(TFU_SYNTH_LEAK_PRICE) \
  SYNTH_EXTRA_DERATE=$(TFU_SYNTH_EXTRA_DERATE) \
  SYNTH_CAPPED_FLAVOUR=*_SL \
  SYNTH_CAPPED_SHARE=0.32 \
  SYNTH_NETLIST=$(TFU)/1_synth.v \
  SYNTH_REPORTS=$(TFU)/reports/synth

# layout environment, in the flow's variable names
TFU_PNR_ENV = \
  DESIGN_NAME=tfu \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  COMMON_DIR=flow/common \
  TECH_LEF=$(TECH_LEF) \
  SC_LEF="$(SC_LEF)" \
  ADDITIONAL_LEFS="$(TFU_BANK_LEF)" \
  LIB_FILES="$(LIBS_SS)" \
  ADDITIONAL_LIBS="$(TFU_BANK_LIB)" \
  NETLIST=$(TFU)/1_synth.v \
  SDC_FILE=$(TFU_SDC) \
  DONT_USE_CELLS="$(TFU_PNR_DONT_USE)" \
  PLACE_SITE=asap7sc7p5t \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  RESULTS_DIR=$(TFU) \
  REPORTS_DIR=$(TFU)/reports \
  NUM_CORES=$(THREADS)

TFU_PNR_INPUTS = $(TFU_FLOW)/setup.tcl $(TFU_FLOW)/config.tcl $(TFU_SDC) /opt/signoff/sdc.tcl $(TFU_BANK_LEF) $(TFU_BANK_LIB) \
  $(wildcard flow/common/*.tcl)

.PHONY: tfu-synth tfu-floorplan tfu-grid tfu-place tfu-check tfu-images tfu-power-sources tfu-early

# 1 synthesis

tfu-synth: $(TFU)/1_synth.v

$(TFU)/1_synth.inputs: FORCE | $(TFU_BANK_LEF) $(TFU_BANK_LIB)
	$(call stamp_inputs,$@,$(TFU_RTL) $(TFU_SDC) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl $(LIBS_SS) $(TFU_BANK_LEF) $(TFU_BANK_LIB),$(SYNTH_VERSION) $(TFU_SYNTH_ENV))

$(TFU)/1_synth.v: $(TFU)/1_synth.inputs
	@mkdir -p $(TFU)/logs
	$(TFU_SYNTH_ENV) $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(TFU)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TFU)/logs/1_synth.log; exit 1; }
	@grep '^synthesis:' $(TFU)/logs/1_synth.log

# 2 floorplan and power grid

tfu-floorplan: $(TFU)/2_1_floorplan.odb
tfu-grid: $(TFU)/2_2_grid.odb

$(TFU)/2_1_floorplan.inputs: FORCE | $(TFU)/1_synth.v
	$(call stamp_inputs,$@,$(TFU)/1_synth.v $(TFU_FLOW)/floorplan.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU)/2_1_floorplan.odb: $(TFU)/2_1_floorplan.inputs
	@mkdir -p $(TFU)/logs $(TFU)/reports
	$(TFU_PNR_ENV) $(call pnr_run,$(TFU_FLOW)/floorplan.tcl,$(TFU)/logs/2_1_floorplan.log)

$(TFU)/2_2_grid.inputs: FORCE | $(TFU)/2_1_floorplan.odb
	$(call stamp_inputs,$@,$(TFU)/2_1_floorplan.odb $(TFU_FLOW)/grid.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU)/2_2_grid.odb: $(TFU)/2_2_grid.inputs
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_1_floorplan.odb $(call pnr_run,$(TFU_FLOW)/grid.tcl,$(TFU)/logs/2_2_grid.log)

# 3 placement

tfu-place: $(TFU)/3_place.odb

$(TFU)/3_place.inputs: FORCE | $(TFU)/2_2_grid.odb
	$(call stamp_inputs,$@,$(TFU)/2_2_grid.odb $(TFU_FLOW)/place.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU)/3_place.odb: $(TFU)/3_place.inputs
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_2_grid.odb $(call pnr_run,$(TFU_FLOW)/place.tcl,$(TFU)/logs/3_place.log)
	@grep '^place:' $(TFU)/logs/3_place.log

# floorplan and scan targets of the placed top
tfu-check: $(TFU)/3_place.odb
	@$(TFU_PNR_ENV) CHECK_DEF=$(TFU)/3_place.def CHECK_CONFIG=$(TFU_FLOW)/config.tcl \
	  $(LAYPNR) -threads 1 -no_splash -exit -log $(TFU)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  > /dev/null; status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(TFU)/logs/check_floorplan.log; exit $$status

# Pictures from the DEF of each stage. The layout tool draws none, so the
# open one does, without its GUI, which fails to write images here.
tfu-images: $(TFU)/3_place.odb
	for stage in 2_1_floorplan 2_2_grid 3_place; do \
	  $(TFU_PNR_ENV) IMAGE_DEF=$(CURDIR)/$(TFU)/$$stage.def IMAGE_FILE=$(CURDIR)/$(TFU)/reports/$$stage.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit $(TFU_FLOW)/image.tcl \
	    > $(TFU)/logs/image_$$stage.log 2>&1 || exit 1; \
	done
	python3 $(TFU_FLOW)/unit_map.py $(TFU)/3_place.def $(TFU)/reports/3_place_units.png $(TFU_BANK_LEF)

# bump feed points for the IR check, from the grid's M9 straps
tfu-power-sources: $(TFU)/power_sources.toml

$(TFU)/power_sources.toml: $(TFU)/2_2_grid.odb $(TFU_FLOW)/power_sources.tcl
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_2_grid.odb $(LAYPNR) -threads 1 -no_splash -exit $(TFU_FLOW)/power_sources.tcl \
	  > $(TFU)/logs/power_sources.log 2>&1 || { tail -20 $(TFU)/logs/power_sources.log; exit 1; }

# constraints and taps before routing
tfu-early: $(TFU)/3_place.odb
	$(SIGNOFF) run signoff/tfu.toml --early $(TFU)/3_place.def --out $(TFU)/early
