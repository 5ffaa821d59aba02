# Checks of our own, beside sign-off

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

POPPY ?= poppy
OWN := build/own
OWN_BANK := build/tfu_bank
OWN_TOP := build/tfu

.PHONY: bank-input-arrival bank-input-arrival-fault scan-shift scan-shift-fault vt-share vt-share-fault flat-timing flat-timing-fault latency-check \
  latency-check-fault own-checks own-faults

own-checks: scan-shift vt-share flat-timing bank-input-arrival latency-check
own-faults: scan-shift-fault vt-share-fault flat-timing-fault bank-input-arrival-fault latency-check-fault drc-draws-fault

# The top is still moving through its stages, so each check takes its
# newest stage whose file is no older than the stage before it, which
# passes over a stale output of an earlier run. $(call newest_stage,SUFFIX,STAGES)
newest_stage = $(shell stage=; for next in $(2); do [ -f $(OWN_TOP)/$$next$(1) ] || continue; \
  [ -z "$$stage" ] || [ ! $(OWN_TOP)/$$next$(1) -ot $(OWN_TOP)/$$stage$(1) ] || break; stage=$$next; done; echo $$stage)

# scan shift

SCAN := $(OWN)/scan
SCAN_CELLS := $(SCAN)/cells/asap7_cells.v
SCAN_SRAMS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v tb/models/fakeram7_64x21.v
# The top's newest netlist, written from its database where the stage
# writes none
SCAN_TOP_STAGE ?= $(call newest_stage,.odb,3_place 4_cts 5_route 6_final)
SCAN_CUT_CHAIN ?= 3

# $(call scan_run,NAME,NETLISTS AND DEFINES): one shift run, judged by its last word and exit
scan_run = $(POPPY) sim $(2) $(SCAN_CELLS) $(SCAN_SRAMS) scripts/scan_shift_tb.sv --top scan_shift_tb \
  --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS) -nospecify \
  +chains=$(SCAN)/$(1)/chains.txt > $(SCAN)/$(1)/shift.log 2>&1; status=$$?; \
  grep '^scan-shift: chain .* [1-9][0-9]* mismatches' $(SCAN)/$(1)/shift.log | head -8; \
  if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN)/$(1)/shift.log; then \
    echo "scan-shift: $(1) PASS, $$(grep -c '^scan-shift: chain' $(SCAN)/$(1)/shift.log) chains delivered"; \
  else echo "scan-shift: $(1) FAIL, see $(SCAN)/$(1)/shift.log"; false; fi

$(SCAN_CELLS): FORCE
	@mkdir -p $(dir $@)
	@python3 $(TOOLS_DIR)/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

scan-shift: $(SCAN_CELLS)
	@mkdir -p $(SCAN)/tfu_bank $(SCAN)/tfu
	@failed=0; \
	python3 scripts/scan_chains.py --netlist $(OWN_BANK)/6_final.v --module tfu_bank \
	  --report $(OWN_BANK)/reports/scan_chains.txt --out $(SCAN)/tfu_bank/chains.txt \
	  && { $(call scan_run,tfu_bank,-DBANK $(OWN_BANK)/6_final.v); } || failed=1; \
	stage=$(SCAN_TOP_STAGE); netlist=$(OWN_TOP)/$$stage.v; \
	if [ -z "$$stage" ]; then echo "scan-shift: tfu FAIL, no database of the top in $(OWN_TOP)"; failed=1; \
	elif [ ! -f $$netlist ]; then netlist=$(SCAN)/tfu/tfu_$$stage.v; \
	  NETLIST_DB=$(OWN_TOP)/$$stage.odb NETLIST_OUT=$$netlist $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	    -log $(SCAN)/tfu/netlist.log scripts/write_netlist.tcl > /dev/null || failed=1; fi; \
	[ -n "$$stage" ] && echo "scan-shift: top netlist $$netlist, of $(OWN_TOP)/$$stage" && \
	python3 scripts/scan_chains.py --netlist $$netlist --module tfu \
	  --report $(OWN_TOP)/reports/3_place_scan.txt --bank-report $(OWN_BANK)/reports/scan_chains.txt \
	  --out $(SCAN)/tfu/chains.txt \
	  && { $(call scan_run,tfu,$$netlist $(OWN_BANK)/6_final.v); } || failed=1; \
	if [ $$failed -eq 0 ]; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; exit 1; fi

# A copy of the bank with one chain cut must fail.
scan-shift-fault: $(SCAN_CELLS)
	@mkdir -p $(SCAN)/tfu_bank_cut
	@python3 scripts/cut_chain.py --netlist $(OWN_BANK)/6_final.v --report $(OWN_BANK)/reports/scan_chains.txt \
	  --chain $(SCAN_CUT_CHAIN) --out $(SCAN)/tfu_bank_cut/6_final.v
	@python3 scripts/scan_chains.py --netlist $(SCAN)/tfu_bank_cut/6_final.v --module tfu_bank \
	  --report $(OWN_BANK)/reports/scan_chains.txt --out $(SCAN)/tfu_bank_cut/chains.txt
	@if { $(call scan_run,tfu_bank_cut,-DBANK $(SCAN)/tfu_bank_cut/6_final.v); }; then \
	  echo "$@: the cut chain was not found"; exit 1; \
	elif grep -q "^scan-shift: chain  *$(SCAN_CUT_CHAIN) .* [1-9][0-9]* mismatches" $(SCAN)/tfu_bank_cut/shift.log; then \
	  echo "$@: the cut chain $(SCAN_CUT_CHAIN) was found"; \
	else echo "$@: the run failed, but not on chain $(SCAN_CUT_CHAIN)"; exit 1; fi

# SLVT share

VT_LIMIT ?= 0.32
VT_TOP_STAGE ?= $(call newest_stage,.def,3_place 4_cts 5_route 6_final)

vt-share:
	@python3 scripts/vt_share.py --limit $(VT_LIMIT) tfu_bank=$(OWN_BANK)/6_final.def tfu=$(OWN_TOP)/$(VT_TOP_STAGE).def

vt-share-fault:
	@if $(MAKE) --no-print-directory vt-share VT_LIMIT=0.01; then echo "$@: a 1% limit passed"; exit 1; \
	else echo "$@: a 1% limit failed as it must"; fi

# flat timing

FLAT := $(OWN)/flat
FLAT_TOP_STAGE ?= $(call newest_stage,.odb,3_place 4_cts 5_route 6_final)
FLAT_SRAMS := fakeram_256x128 fakeram7_64x28 fakeram7_64x21
FLAT_BANK_NETLIST ?= $(OWN_BANK)/6_final.v
FLAT_BANK_SPEF ?= $(OWN_BANK)/6_final.spef

FLAT_ENV = \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) \
  SC_LEF="$(SC_LEF)" \
  ADDITIONAL_LEFS="$(call sram_lefs,$(FLAT_SRAMS))" \
  ADDITIONAL_LIBS="$(call sram_libs,$(FLAT_SRAMS))" \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
  FLAT_BANK_COPIES=8 \
  FLAT_REPORTS=$(FLAT)/reports

# Until the top's final stage has written its SPEF, its netlist and wires
# come from its newest database, extracted once it is routed and estimated
# before. The four runs take a session each, one mode and one corner, as
# sign-off times them.
flat-timing:
	@mkdir -p $(FLAT)/reports $(FLAT)/logs
	@stage=$(FLAT_TOP_STAGE); \
	for file in $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) $(OWN_TOP)/$$stage.odb; do \
	  [ -n "$$stage" ] && [ -f $$file ] || { echo "flat-timing: FAIL, $$file is missing"; exit 1; }; done; \
	tree=1; [ $$stage = 3_place ] && tree=0; \
	echo "flat-timing: top $(OWN_TOP)/$$stage, $$([ $$tree = 1 ] && echo 'with' || echo 'without') a clock tree"; \
	echo "flat-timing: bank $(FLAT_BANK_NETLIST) with $(FLAT_BANK_SPEF) in every copy"; \
	if [ $$stage = 6_final ] && [ -f $(OWN_TOP)/6_final.spef ]; then \
	  top_netlist=$(OWN_TOP)/6_final.v; top_spef=$(OWN_TOP)/6_final.spef; \
	  echo "flat-timing: top wires from $(OWN_TOP)/6_final.spef"; \
	else \
	  top_netlist=$(FLAT)/tfu_$$stage.v; top_spef=$(FLAT)/tfu_$$stage.spef; \
	  routed=0; case $$stage in 5_*|6_*) routed=1;; esac; \
	  $(FLAT_ENV) LIB_FILES="$(LIBS_SS)" ADDITIONAL_LIBS="$(OWN_BANK)/abstract/tfu_bank_SS.lib" \
	    FLAT_TOP_DB=$(OWN_TOP)/$$stage.odb FLAT_TOP_NETLIST=$$top_netlist FLAT_TOP_SPEF=$$top_spef \
	    FLAT_TOP_CONFIG=flow/tfu/config.tcl FLAT_TOP_ROUTED=$$routed \
	    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(FLAT)/logs/top_parasitics.log \
	    scripts/flat_top_parasitics.tcl > /dev/null || { echo "flat-timing: FAIL, see $(FLAT)/logs/top_parasitics.log"; exit 1; }; \
	  grep '^flat-timing:' $(FLAT)/logs/top_parasitics.log; \
	fi; \
	failed=0; \
	for run in func:constraints/tfu.sdc shift:constraints/tfu.shift.sdc; do \
	  mode=$${run%%:*}; sdc=$${run#*:}; \
	  for corner in SS FF; do \
	    libs="$(LIBS_SS)"; [ $$corner = FF ] && libs="$(LIBS_FF)"; \
	    $(FLAT_ENV) LIB_FILES="$$libs" FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_TOP_TREE=$$tree \
	      FLAT_TOP_NETLIST=$$top_netlist FLAT_TOP_SPEF=$$top_spef \
	      $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(FLAT)/logs/$${mode}_$$corner.log \
	      scripts/flat_timing.tcl > /dev/null || failed=1; \
	    grep '^flat-timing:' $(FLAT)/logs/$${mode}_$$corner.log || { echo "flat-timing: $$mode $$corner did not finish"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# Earliest data at every bank's inputs against its own mean register clock,
# in the flat timing of the routed top at SS and FF, held to the bank's
# minimum input delay
BANK_INPUT_MIN_PS ?= 0
bank-input-arrival:
	@mkdir -p $(FLAT)/logs
	@for file in $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) $(OWN_TOP)/6_final.v $(OWN_TOP)/6_final.spef; do \
	  [ -f $$file ] || { echo "bank-input-arrival: FAIL, $$file is missing"; exit 1; }; done
	@failed=0; for corner in SS FF; do \
	  libs="$(LIBS_SS)"; [ $$corner = FF ] && libs="$(LIBS_FF)"; \
	  $(FLAT_ENV) LIB_FILES="$$libs" FLAT_CORNER=$$corner BANK_INPUT_MIN_PS=$(BANK_INPUT_MIN_PS) \
	    FLAT_TOP_NETLIST=$(OWN_TOP)/6_final.v FLAT_TOP_SPEF=$(OWN_TOP)/6_final.spef \
	    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(FLAT)/logs/bank_input_arrival_$$corner.log \
	    scripts/bank_input_arrival.tcl > /dev/null || failed=1; \
	  grep '^bank-input-arrival:' $(FLAT)/logs/bank_input_arrival_$$corner.log | grep -E 'mean clock|PASS|FAIL|under'; \
	  grep -q '^bank-input-arrival: \(PASS\|FAIL\)' $(FLAT)/logs/bank_input_arrival_$$corner.log \
	    || { echo "bank-input-arrival: $$corner did not finish"; failed=1; }; \
	done; [ $$failed -eq 0 ]

# A minimum above what the top delivers must fail.
bank-input-arrival-fault:
	@if $(MAKE) --no-print-directory bank-input-arrival BANK_INPUT_MIN_PS=20 > $(FLAT)/logs/bank_input_arrival_fault.txt 2>&1; then \
	  echo "$@: a 20 ps minimum passed"; exit 1; else echo "$@: a 20 ps minimum failed as it must"; fi

# A missing bank SPEF must fail rather than time the banks without wires.
flat-timing-fault:
	@if $(MAKE) --no-print-directory flat-timing FLAT_BANK_SPEF=$(FLAT)/missing.spef; then \
	  echo "$@: a missing SPEF passed"; exit 1; else echo "$@: a missing SPEF failed as it must"; fi

# hit latency

# from the Verilator runs, which this target runs first
LATENCY_LOGS ?= build/sim/verilator/runs/*latency*.log

latency-check: sim-verilator
	@python3 scripts/latency_check.py --limit 11 $(LATENCY_LOGS)

latency-check-fault:
	@for log in tests/cases/latency_over.log tests/cases/latency_missing.log; do \
	  if python3 scripts/latency_check.py --limit 11 $$log; then echo "$@: $$log passed"; exit 1; fi; \
	done; echo "$@: both bad logs failed as they must"
