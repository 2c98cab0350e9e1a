export DESIGN_NAME ?= litija_isc
export ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BUILD_DIR ?= $(ROOT_DIR)/build/$(DESIGN_NAME)
export THREADS ?= 4

# kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM := asap7
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR := $(PLATFORM_DIR)/lef
export GDS_DIR := $(PLATFORM_DIR)/gds
export CDL_DIR := $(PDK_ROOT)/$(PLATFORM)/netlist

# threshold flavours
# Synthesis maps to LVT and RVT only. SLVT is left to timing repair because
# the specification holds it to 32% of cells.
export SYNTH_VT := LVT RVT
export VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

# liberty by corner
cell_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SS_LIBS := $(strip $(call cell_libs,SS,$(VT_LIST)))
export TT_LIBS := $(strip $(call cell_libs,TT,$(VT_LIST)))
export FF_LIBS := $(strip $(call cell_libs,FF,$(VT_LIST)))
export SYNTH_LIBS := $(strip $(call cell_libs,SS,$(SYNTH_VT)))

export SS_TEMPERATURE := 100
export SS_VOLTAGE := 0.63
export TT_TEMPERATURE := 25
export TT_VOLTAGE := 0.70
export FF_TEMPERATURE := 0
export FF_VOLTAGE := 0.77

# macros
# The fakeram Liberty has one typical view (0.7 V, 25 C), which every corner
# reads, so macro timing and power are estimates.
export MACROS := fakeram7_64x256 fakeram7_64x28 fakeram7_256x256
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# physical views
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export LEF_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
export GDS_FILES := $(foreach vt,$(VT_LIST),$(GDS_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export CDL_FILES := $(foreach vt,$(VT_LIST),$(CDL_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt)).cdl)
export GDS_ALLOW_EMPTY := fakeram.*
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE := asap7sc7p5t
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# cell choice
# Flops without a scan twin are kept out, because the scan swap replaces
# every DFFHQN* with the SDFH* of the same drive and nothing else.
export NO_SCAN_TWIN := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDFL*
export SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDFH* ICG*
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y
export HOLD_BUF_CELL := BUFx2_ASAP7_75t_R
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export FILL_CELLS := $(foreach vt,$(VT_LIST),$(addsuffix $(call vt_tag,$(vt)), \
  FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
  DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# synthesis
export SYNTH_VERILOG := $(BUILD_DIR)/1_synth.v
export SYNTH_STAT := $(BUILD_DIR)/1_synth.stat
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF := 3.898

# constraints
export SDC_FLOW := $(ROOT_DIR)/constraints/$(DESIGN_NAME)_flow.sdc
export SDC_FUNC := $(ROOT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export SDC_SHIFT := $(ROOT_DIR)/constraints/$(DESIGN_NAME)_shift.sdc
export SIGNOFF_SDC_TCL := /opt/signoff/sdc.tcl

# final views
export FINAL_ODB := $(BUILD_DIR)/6_final.odb
export FINAL_GDS := $(BUILD_DIR)/6_final.gds
export FINAL_VERILOG := $(BUILD_DIR)/6_final.v
export SIGNOFF_CONFIG := $(ROOT_DIR)/signoff/$(DESIGN_NAME).toml
