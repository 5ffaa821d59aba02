# Bench runs in the four-state simulator and in Verilator, and the X check

include $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/common.mk

POPPY ?= poppy
VERILATOR ?= verilator
SIM := build/sim
SIM_SEED ?= 1

# design and bench from the design description
SIM_DESIGN ?= design.json
design_value = $(shell python3 -c 'import json; design = json.load(open("$(SIM_DESIGN)")); print($(1))')
SIM_RTL := $(call design_value," ".join(design["files"]))
SIM_BENCH_TOP := $(call design_value,design["bench"]["top"])
SIM_BENCH_FILES := $(call design_value," ".join(design["bench"]["files"]))
SIM_PERIOD_NS := $(call design_value,design["clocks"][0]["period_ns"])

# The SRAMs and the clock-gate cell have no RTL, only these models.
SIM_MODELS ?= $(sort $(wildcard tb/models/*.v))

bench_runs = python3 $(TOOLS_DIR)/bench_runs.py

.PHONY: sim sim-verilator sim-xcheck sim-xcheck-fault

# four-state runs
# Each run compiles on its own in well under a second, so runs go side by
# side on one thread each.
SIM_POPPY = $(POPPY) sim $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_FILES) --top $(SIM_BENCH_TOP) \
  --seed $(SIM_SEED) --threads 1 --build-threads 1

sim:
	@rm -rf $(SIM)/poppy
	@$(bench_runs) --label sim --logs $(SIM)/poppy --design $(SIM_DESIGN) --jobs $(THREADS) -- $(SIM_POPPY)

# Verilator runs, with the sign-off bench check's options
VERILATOR_VERSION := $(shell $(VERILATOR) --version 2>/dev/null)
SIM_VERILATOR_OPTIONS := --binary --timing -Wno-fatal --top-module $(SIM_BENCH_TOP)
SIM_VERILATOR_BINARY := $(SIM)/verilator/obj/$(SIM_BENCH_TOP)

$(SIM)/verilator/inputs: FORCE
	$(call stamp_inputs,$@,$(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_FILES),$(VERILATOR_VERSION) $(SIM_VERILATOR_OPTIONS))

$(SIM_VERILATOR_BINARY): $(SIM)/verilator/inputs
	@rm -rf $(SIM)/verilator/obj
	@echo "sim-verilator: building $(SIM_BENCH_TOP)"
	@$(VERILATOR) $(SIM_VERILATOR_OPTIONS) -j $(THREADS) -Mdir $(SIM)/verilator/obj -o $(SIM_BENCH_TOP) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_FILES) > $(SIM)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BINARY)
	@rm -rf $(SIM)/verilator/runs
	@$(bench_runs) --label sim-verilator --logs $(SIM)/verilator/runs --design $(SIM_DESIGN) --jobs $(THREADS) \
	  -- $(SIM_VERILATOR_BINARY)

# X check
# It runs on the RTL, or on the netlists given as XCHECK_NETLIST (the top's
# and the bank's, such as "build/tfu/3_place.v build/tfu_bank/1_synth.v")
# with the kit's cell models in place of the clock-gate model.
XCHECK_TOP := tfu_xcheck_tb
XCHECK_BENCH := tb/tfu_xcheck_tb.sv
XCHECK_NETLIST ?=
SIM_CELLS := $(SIM)/cells/asap7_cells.v

ifeq ($(strip $(XCHECK_NETLIST)),)
XCHECK_DUT = $(SIM_RTL) $(SIM_MODELS)
XCHECK_OPTIONS =
else
XCHECK_DUT = rtl/tfu_pkg.sv $(XCHECK_NETLIST) $(SIM_CELLS) $(filter-out %_ASAP7_75t_L.v,$(SIM_MODELS))
XCHECK_OPTIONS = -nospecify
endif

$(SIM_CELLS): $(TOOLS_DIR)/cell_models.py
	python3 $(TOOLS_DIR)/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@
sim_xcheck = $(bench_runs) --label $@ --logs $(2) --run "" --period $(SIM_PERIOD_NS) \
  -- $(POPPY) sim $(1) $(XCHECK_BENCH) --top $(XCHECK_TOP) --seed $(SIM_SEED) --threads 1 $(XCHECK_OPTIONS)

sim-xcheck: $(if $(strip $(XCHECK_NETLIST)),$(SIM_CELLS))
	@rm -rf $(SIM)/xcheck
	@$(call sim_xcheck,$(XCHECK_DUT),$(SIM)/xcheck)

# The demand port's head_valid loses its reset, so demand0_ready must turn up unknown.
XCHECK_FAULT := $(SIM)/xcheck_fault

sim-xcheck-fault:
	@rm -rf $(XCHECK_FAULT) && mkdir -p $(XCHECK_FAULT)/rtl && cp $(SIM_RTL) $(XCHECK_FAULT)/rtl/
	@sed -i '/head_valid <= 1.b0;/d' $(XCHECK_FAULT)/rtl/tfu_demand_port.sv
	@! cmp -s rtl/tfu_demand_port.sv $(XCHECK_FAULT)/rtl/tfu_demand_port.sv || { echo "$@: the reset line was not found"; exit 1; }
	@status=0; $(call sim_xcheck,$(addprefix $(XCHECK_FAULT)/rtl/,$(notdir $(SIM_RTL))) $(SIM_MODELS),$(XCHECK_FAULT)) || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'is unknown' $(XCHECK_FAULT)/*.log; then echo "$@: the unknown output was found"; \
	else echo "$@: the unknown output was not found"; exit 1; fi

# RTL faults for the reopen cases, which open the aliasing run: each patch
# under tests/faults is applied to a copy of the RTL, and the run must fail
# with a bench error before the line that ends those cases.
REOPEN_FAULTS := $(SIM)/reopen_faults
REOPEN_PATCHES := $(sort $(wildcard tests/faults/*.patch))
REOPEN_RUN := +test=aliasing

.PHONY: sim-reopen-faults sim-faults

# the bench's own bad-RTL cases
sim-faults: sim-xcheck-fault sim-reopen-faults

sim-reopen-faults:
	@rm -rf $(REOPEN_FAULTS)
	@failed=0; for patch in $(REOPEN_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(REOPEN_FAULTS)/$$name; log=$$copy/logs/test=aliasing.log; \
	  mkdir -p $$copy/rtl && cp $(SIM_RTL) $$copy/rtl/ && patch -s -p1 -d $$copy < $$patch \
	    || { echo "$@: $$name does not apply"; failed=1; continue; }; \
	  $(bench_runs) --label $$name --logs $$copy/logs --run "$(REOPEN_RUN)" --period $(SIM_PERIOD_NS) \
	    -- $(POPPY) sim $(addprefix $$copy/rtl/,$(notdir $(SIM_RTL))) $(SIM_MODELS) $(SIM_BENCH_FILES) --top $(SIM_BENCH_TOP) \
	    --seed $(SIM_SEED) --threads 1 > $$copy/verdict.txt 2>&1; \
	  error=$$(grep -n -m1 '^ERROR' $$log | cut -d: -f1); end=$$(grep -n -m1 '^reopen cases: end' $$log | cut -d: -f1); \
	  if [ -n "$$error" ] && { [ -z "$$end" ] || [ $$error -lt $$end ]; }; then \
	    echo "$@: $$name caught by the reopen cases, first: $$(grep -m1 '^ERROR' $$log | cut -c1-110)"; \
	  elif [ -n "$$error" ]; then echo "$@: $$name caught only after the reopen cases"; failed=1; \
	  else echo "$@: $$name was not caught"; cat $$copy/verdict.txt; failed=1; fi; \
	done; exit $$failed
