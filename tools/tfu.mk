# Stages of the top level tfu

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

TFU := build/tfu
TFU_FLOW := flow/tfu
TFU_SDC := constraints/tfu.sdc
TFU_SHIFT_SDC := constraints/tfu.shift.sdc

# a derivative's settings, read over config.tcl
TFU_SETTINGS ?=
TFU_SIGNOFF ?= signoff/tfu.toml

# The top runs on up to eight threads, apart from the shared THREADS, so
# that its thread count never reaches the bank's stamps.
TFU_THREADS ?= 8
tfu_pnr_run = $(LAYPNR) -threads $(TFU_THREADS) -no_splash -exit -log $(2) $(1)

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
TFU_BANK_FF_LIB ?= $(TFU_BANK_ABSTRACT)/tfu_bank_FF.lib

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
  SYNTH_THREADS=$(TFU_THREADS) \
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
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  RESULTS_DIR=$(TFU) \
  REPORTS_DIR=$(TFU)/reports \
  NUM_CORES=$(TFU_THREADS) \
  LAYOUT_HOOK=$(TOOLS_DIR)/tfu_layout_hook.tcl$(if $(TFU_SETTINGS), LEVEL_SETTINGS=$(TFU_SETTINGS))

TFU_PNR_INPUTS = $(TOOLS_DIR)/tfu_layout_hook.tcl $(TFU_FLOW)/setup.tcl $(TFU_FLOW)/config.tcl $(TFU_SDC) /opt/signoff/sdc.tcl $(TFU_BANK_LEF) $(TFU_BANK_LIB) \
  $(wildcard flow/common/*.tcl) $(TFU_SETTINGS)

.PHONY: tfu-synth tfu-floorplan tfu-grid tfu-place tfu-cts tfu-route tfu-eco tfu-final tfu-views tfu-check tfu-images tfu-power-sources \
  tfu-early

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
	$(TFU_PNR_ENV) $(call tfu_pnr_run,$(TFU_FLOW)/floorplan.tcl,$(TFU)/logs/2_1_floorplan.log)

$(TFU)/2_2_grid.inputs: FORCE | $(TFU)/2_1_floorplan.odb
	$(call stamp_inputs,$@,$(TFU)/2_1_floorplan.odb $(TFU_FLOW)/grid.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU)/2_2_grid.odb: $(TFU)/2_2_grid.inputs
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_1_floorplan.odb $(call tfu_pnr_run,$(TFU_FLOW)/grid.tcl,$(TFU)/logs/2_2_grid.log)

# 3 placement

tfu-place: $(TFU)/3_place.odb

$(TFU)/3_place.inputs: FORCE | $(TFU)/2_2_grid.odb
	$(call stamp_inputs,$@,$(TFU)/2_2_grid.odb $(TFU_FLOW)/place.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU)/3_place.odb: $(TFU)/3_place.inputs
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_2_grid.odb $(call tfu_pnr_run,$(TFU_FLOW)/place.tcl,$(TFU)/logs/3_place.log)
	@grep '^place:' $(TFU)/logs/3_place.log

# From the clock tree on, every stage repairs and reports at SS and FF,
# each corner with the bank's timing view of that corner.
TFU_CORNER_ENV = \
  CORNERS="SS FF" \
  SS_LIB_FILES="$(LIBS_SS) $(TFU_BANK_LIB)" \
  FF_LIB_FILES="$(LIBS_FF) $(TFU_BANK_FF_LIB)"
TFU_CORNER_INPUTS = $(TFU_PNR_INPUTS) $(TFU_FLOW)/figures.tcl $(LIBS_SS) $(LIBS_FF) $(TFU_BANK_FF_LIB) \
  $(PLATFORM_DIR)/setRC.tcl

# 4 clock tree, timing repair

tfu-cts: $(TFU)/4_cts.odb

$(TFU)/4_cts.inputs: FORCE | $(TFU)/3_place.odb $(TFU_BANK_FF_LIB)
	$(call stamp_inputs,$@,$(TFU)/3_place.odb $(TFU_FLOW)/cts.tcl $(TFU_CORNER_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV) $(TFU_CORNER_ENV))

$(TFU)/4_cts.odb: $(TFU)/4_cts.inputs
	@$(TFU_PNR_ENV) $(TFU_CORNER_ENV) INPUT_DB=$(TFU)/3_place.odb \
	  $(call tfu_pnr_run,$(TFU_FLOW)/cts.tcl,$(TFU)/logs/4_cts.log) > /dev/null \
	  || { tail -30 $(TFU)/logs/4_cts.log; exit 1; }
	@grep -E '^(cts|4_cts)' $(TFU)/logs/4_cts.log

# 5 global route, repair, detailed route and fill

tfu-route: $(TFU)/5_route.odb

$(TFU)/5_route.inputs: FORCE | $(TFU)/4_cts.odb
	$(call stamp_inputs,$@,$(TFU)/4_cts.odb $(TFU_FLOW)/route.tcl $(TFU_CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(TFU_PNR_ENV) $(TFU_CORNER_ENV))

$(TFU)/5_route.odb: $(TFU)/5_route.inputs
	@$(TFU_PNR_ENV) $(TFU_CORNER_ENV) INPUT_DB=$(TFU)/4_cts.odb CLOCK_TREE_BUILT=1 \
	  $(call tfu_pnr_run,$(TFU_FLOW)/route.tcl,$(TFU)/logs/5_route.log) > /dev/null \
	  || { tail -30 $(TFU)/logs/5_route.log; exit 1; }
	@grep -E '^(route|5_)' $(TFU)/logs/5_route.log

# 5 routed ECO: the nets that config.tcl names rerouted

tfu-eco: $(TFU)/5_eco.odb

$(TFU)/5_eco.inputs: FORCE | $(TFU)/5_route.odb
	$(call stamp_inputs,$@,$(TFU)/5_route.odb $(TFU_FLOW)/eco.tcl $(TFU_CORNER_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV) $(TFU_CORNER_ENV))

$(TFU)/5_eco.odb: $(TFU)/5_eco.inputs
	@$(TFU_PNR_ENV) $(TFU_CORNER_ENV) INPUT_DB=$(TFU)/5_route.odb CLOCK_TREE_BUILT=1 \
	  $(call tfu_pnr_run,$(TFU_FLOW)/eco.tcl,$(TFU)/logs/5_eco.log) > /dev/null \
	  || { tail -30 $(TFU)/logs/5_eco.log; exit 1; }
	@grep -E '^eco' $(TFU)/logs/5_eco.log

# 6 final database, DEF, netlists and parasitics

tfu-final: $(TFU)/6_final.gds

$(TFU)/6_final.inputs: FORCE | $(TFU)/5_eco.odb
	$(call stamp_inputs,$@,$(TFU)/5_eco.odb $(TFU_FLOW)/final.tcl $(TFU_CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(TFU_PNR_ENV) $(TFU_CORNER_ENV))

$(TFU)/6_final.odb: $(TFU)/6_final.inputs
	@$(TFU_PNR_ENV) $(TFU_CORNER_ENV) INPUT_DB=$(TFU)/5_eco.odb CLOCK_TREE_BUILT=1 \
	  $(call tfu_pnr_run,$(TFU_FLOW)/final.tcl,$(TFU)/logs/6_final.log) > /dev/null \
	  || { tail -30 $(TFU)/logs/6_final.log; exit 1; }
	@grep -E '^6_' $(TFU)/logs/6_final.log

# GDS with the kit's cells, streamed by KLayout with the partitions left
# empty, which are then filled from the bank's own GDS. The merge is not
# done, and the target fails, until the bank's GDS exists.
TFU_BANK_GDS ?= build/tfu_bank/6_final.gds
TFU_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON ?= python3

$(TFU)/6_final_gds.inputs: FORCE | $(TFU)/6_final.odb $(TFU_BANK_GDS)
	@test -f $(TFU_BANK_GDS) || { echo "tfu: GDS merge not done, $(TFU_BANK_GDS) is missing"; exit 1; }
	$(call stamp_inputs,$@,$(TFU)/6_final.def flow/common/gds_merge.py $(TFU_FLOW)/gds_partitions.py $(TFU_CELL_GDS) $(TFU_BANK_GDS) $(TFU_BANK_LEF) $(KLAYOUT_TECH),)

$(TFU)/6_final.gds: $(TFU)/6_final_gds.inputs
	@{ $(PYTHON) flow/common/gds_merge.py --def $(TFU)/6_final.def --lyt $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEF) $(TFU_BANK_LEF) --gds $(TFU_CELL_GDS) --allow-empty tfu_bank \
	    --out $(TFU)/6_final.cells.gds \
	  && $(PYTHON) $(TFU_FLOW)/gds_partitions.py --gds $(TFU)/6_final.cells.gds --def $(TFU)/6_final.def \
	    --partition tfu_bank=$(TFU_BANK_GDS) --out $(TFU)/6_final.tmp.gds; } \
	  > $(TFU)/logs/6_gds.log 2>&1 || { tail -20 $(TFU)/logs/6_gds.log; exit 1; }
	@rm -f $(TFU)/6_final.cells.gds
	@mv $(TFU)/6_final.tmp.gds $@
	@grep '^gds:' $(TFU)/logs/6_gds.log

# Views for the SoC: the routed top's abstract LEF, and a Liberty view a
# corner with the banks' views of that corner, each in a session of its own
# and from the constraints less their set_driving_cell lines.
TFU_ABSTRACT := $(TFU)/abstract
TFU_VIEW_CORNERS := SS TT FF
TFU_VIEW_SDC := $(TFU_ABSTRACT)/tfu_views.sdc

tfu-views: $(TFU_ABSTRACT)/tfu.lef $(foreach corner,$(TFU_VIEW_CORNERS),$(TFU_ABSTRACT)/tfu_$(corner).lib)

$(TFU_ABSTRACT)/tfu.inputs: FORCE | $(TFU)/6_final.odb
	$(call stamp_inputs,$@,$(TFU)/6_final.odb $(TFU_FLOW)/abstract.tcl $(TFU_PNR_INPUTS),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU_ABSTRACT)/tfu.lef: $(TFU_ABSTRACT)/tfu.inputs
	@echo "tfu: abstract"
	@$(TFU_PNR_ENV) INPUT_DB=$(TFU)/6_final.odb ABSTRACT_LEF=$@ \
	  $(call tfu_pnr_run,$(TFU_FLOW)/abstract.tcl,$(TFU)/logs/abstract.log) > /dev/null \
	  || { tail -20 $(TFU)/logs/abstract.log; exit 1; }

$(TFU_VIEW_SDC): $(TFU_SDC)
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@

$(TFU_ABSTRACT)/tfu_%.inputs: FORCE | $(TFU)/6_final.odb $(TFU_VIEW_SDC) $(TFU_BANK_ABSTRACT)/tfu_bank_%.lib
	$(call stamp_inputs,$@,$(TFU)/6_final.odb $(TFU)/6_final.spef $(TFU_VIEW_SDC) $(TFU_BANK_ABSTRACT)/tfu_bank_$*.lib $(TFU_FLOW)/timing_view.tcl $(TFU_PNR_INPUTS) $(call asap7_libs,$*),$(PNR_VERSION) $(TFU_PNR_ENV))

$(TFU_ABSTRACT)/tfu_%.lib: $(TFU_ABSTRACT)/tfu_%.inputs
	@echo "tfu: timing view $*"
	@$(TFU_PNR_ENV) LIB_FILES="$(call asap7_libs,$*)" ADDITIONAL_LIBS=$(TFU_BANK_ABSTRACT)/tfu_bank_$*.lib \
	  SDC_FILE=$(TFU_VIEW_SDC) INPUT_DB=$(TFU)/6_final.odb CLOCK_TREE_BUILT=1 \
	  VIEW_SPEF=$(TFU)/6_final.spef VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(call tfu_pnr_run,$(TFU_FLOW)/timing_view.tcl,$(TFU)/logs/timing_view_$*.log) > /dev/null \
	  || { tail -20 $(TFU)/logs/timing_view_$*.log; exit 1; }

.PRECIOUS: $(TFU_ABSTRACT)/tfu_%.inputs

# floorplan and scan targets of the placed top, or of a later stage by
# TFU_CHECK_STAGE (6_final for the routed top)
TFU_CHECK_STAGE ?= 3_place

tfu-check: $(TFU)/$(TFU_CHECK_STAGE).odb
	@$(TFU_PNR_ENV) CHECK_DEF=$(TFU)/$(TFU_CHECK_STAGE).def CHECK_CONFIG=$(TFU_FLOW)/config.tcl \
	  $(LAYPNR) -threads 1 -no_splash -exit -log $(TFU)/logs/check_floorplan.log scripts/check_floorplan.tcl \
	  > /dev/null; status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(TFU)/logs/check_floorplan.log; exit $$status

# Pictures from the DEF of each stage. The layout tool draws none, so the
# open one does, without its GUI, which fails to write images here. The
# congestion map is drawn from the global route's map of the route stage.
tfu-images: $(TFU)/6_final.odb
	for stage in 2_1_floorplan 2_2_grid 3_place 6_final; do \
	  $(TFU_PNR_ENV) IMAGE_DEF=$(CURDIR)/$(TFU)/$$stage.def IMAGE_FILE=$(CURDIR)/$(TFU)/reports/$$stage.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit $(TFU_FLOW)/image.tcl \
	    > $(TFU)/logs/image_$$stage.log 2>&1 || exit 1; \
	done
	python3 $(TFU_FLOW)/unit_map.py $(TFU)/3_place.def $(TFU)/reports/3_place_units.png $(TFU_BANK_LEF)
	python3 $(TFU_FLOW)/congestion_map.py $(TFU)/reports/5_global_route_congestion.txt \
	  $(TFU)/reports/5_global_route_congestion.png

# bump feed points for the IR check, from the grid's M9 straps
tfu-power-sources: $(TFU)/power_sources.toml

$(TFU)/power_sources.toml: $(TFU)/2_2_grid.odb $(TFU_FLOW)/power_sources.tcl
	$(TFU_PNR_ENV) INPUT_DB=$(TFU)/2_2_grid.odb $(LAYPNR) -threads 1 -no_splash -exit $(TFU_FLOW)/power_sources.tcl \
	  > $(TFU)/logs/power_sources.log 2>&1 || { tail -20 $(TFU)/logs/power_sources.log; exit 1; }

# constraints and taps before routing
tfu-early: $(TFU)/3_place.odb
	$(SIGNOFF) run $(TFU_SIGNOFF) --early $(TFU)/3_place.def --out $(TFU)/early

# Clock arrival by tap and clock gate and hold slack by class, at SS and FF,
# each in a session of its own with that corner's bank view; by default on
# the tree before repair. Hold is counted under the repair's 5 ps margin.
TFU_CLOCK_STAGE ?= 4_cts_tree
TFU_CLOCK_REPORTS := $(TFU)/reports/clock

tfu-clock-report: $(TFU)/4_cts.odb
	@mkdir -p $(TFU_CLOCK_REPORTS)
	@for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(LIBS_SS)"; else libs="$(LIBS_FF)"; fi; \
	  $(TFU_PNR_ENV) LIB_FILES="$$libs" ADDITIONAL_LIBS=$(TFU_BANK_ABSTRACT)/tfu_bank_$$corner.lib \
	    INPUT_DB=$(TFU)/$(TFU_CLOCK_STAGE).odb CLOCK_TREE_BUILT=1 \
	    CLOCK_REPORT=$(TFU_CLOCK_REPORTS)/$(TFU_CLOCK_STAGE)_$$corner CLOCK_HOLD_MARGIN=5 \
	    $(call tfu_pnr_run,scripts/clock_report.tcl,$(TFU)/logs/clock_report_$$corner.log) > /dev/null \
	    || { tail -20 $(TFU)/logs/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(clock-groups|hold-classes)' $(TFU)/logs/clock_report_$$corner.log | sed "s/^/$$corner /"; \
	done
