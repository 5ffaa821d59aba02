# Tools, kit and stamps shared by every level

ifndef TOOLS_COMMON_MK
TOOLS_COMMON_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Every run is pinned to this many threads, because the machine is shared.
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner. LVT is named first, so it gives the flops and clock cells.
ASAP7_VT := LVT RVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VT),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call asap7_libs,SS)
LIBS_TT := $(call asap7_libs,TT)
LIBS_FF := $(call asap7_libs,FF)

TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
          $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
          $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Kit SRAMs by master name
sram_libs = $(foreach sram,$(1),$(KIT_LIB_DIR)/$(sram).lib)
sram_lefs = $(foreach sram,$(1),$(KIT_LEF_DIR)/$(sram).lef)

# Cells kept out of synthesis. DFFHQx4 and DFFLQx4 have no scan twin, the
# scan flops come in by the layout's swap, the asynchronous flop has no scan
# twin either, and the platform keeps the xp and x1p sizes out for
# routability. Sequential and clock-gate cells stay LVT, like the clock tree.
SEQUENTIAL_NOT_LVT := DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7* $(SEQUENTIAL_NOT_LVT)

# The same list for layout, less the scan flops that the swap brings in.
PNR_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7* *xp*_ASAP7* $(SEQUENTIAL_NOT_LVT)

SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# Content stamps. $(call stamp_inputs,STAMP,FILES,WORDS) rewrites STAMP only
# when the hash of the files and words changes, so a stage that depends on
# its stamp is redone on new content and never on a new date alone.
define stamp_inputs
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo '$(subst ','\'',$(3))' >> $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# One laypnr session: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1)

endif
