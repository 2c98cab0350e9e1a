OPENROAD ?= openroad
export FLOW_DIR := $(ROOT_DIR)/flow
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -exit
OPENROAD_PY = $(OPENROAD) -threads $(THREADS) -python -exit
B := $(BUILD_DIR)

# floorplan
# The outline was fixed at RTL freeze: a 3:1 core that held the frozen netlist
# at 48% (run B4). CORE_UTILIZATION is now the most it may hold.
export CORE_WIDTH := 532.17
export CORE_HEIGHT := 177.39
export CORE_UTILIZATION := 48
export CORE_ASPECT := 3
export DIE_MARGIN := 2.16
export TAP_DISTANCE := 25

# macros
export CHANNEL_WIDTH := 25
export BANK_GAP := 5
export MACRO_HALO := 2

# pins
export PIN_TRACK_STEP := 2
export SIDE_PIN_PITCH := 1.28

# scan
export SCAN_CHAINS_CLK := 15
export SCAN_PASSES := 3

# m7 reservation
export M7_RESERVED_EVERY := 3

# power grid
# M9 every 10.8 um puts a stripe of each net over every tag macro (14.63 um
# wide), where the tag grids meet it from M8. At 21.6 um the tag macros of
# clusters 3 and 6 had no VSS stripe over them.
export PDN_M5_PITCH := 10.8
export PDN_M6_PITCH := 10.8
export PDN_M7_PITCH := 5.76
export PDN_M9_PITCH := 10.8
export PDN_MACRO_M5_PITCH := 5.4

# placement
export PLACE_DENSITY := 0.55
export CELL_PAD := 1
export MAX_FANOUT := 24
# The resizer's own optimum is 151 um, but at 150 the bank read wires were
# repeated too sparsely (bank read +129 ps, arbitration -176 ps, against
# +181 and -138 ps at 80) for 4,300 fewer buffers.
export MAX_WIRE_LENGTH := 80
export TIE_SEPARATION := 0
export DETAIL_MAX_DISPLACEMENT := 100
export REPAIR_TNS_PERCENT := 100
export REPAIR_MAX_UTILIZATION := 70
export PATH_CLASSES ?= $(FLOW_DIR)/path_classes.tcl

# Each stage's stamp holds a hash of its scripts, its settings and the stamp
# of the stage before, and is rewritten only when that hash changes, so a
# stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(B)
	@{ echo '$(2)'; cat $(1); } | sha1sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

define run_stage
	@mkdir -p $(B)/logs
	@echo "stage $(notdir $@)"
	@INPUT_DB=$(1) OUTPUT_DB=$@.tmp $(2) > $(B)/logs/$(basename $(notdir $@)).log 2>&1 || \
	  { tail -30 $(B)/logs/$(basename $(notdir $@)).log; rm -f $@.tmp; exit 1; }
	@grep -E '^(floorplan|macros|pins|reserve|grid|scan|place|timing|stitch):' $(B)/logs/$(basename $(notdir $@)).log || true
	@mv $@.tmp $@
endef

# Every stage that times the design also reruns when the constraints or the
# Liberty list change.
TIMING_FILES = $(FLOW_DIR)/open_timing.tcl $(SDC_FLOW) $(wildcard $(dir $(SDC_FLOW))*.sdc)
TIMING_SETTINGS = $(SS_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SET_RC_TCL)

.PHONY: floorplan gpl place FORCE
FORCE:

floorplan: $(B)/2_floorplan.odb
gpl: $(B)/3_1_gpl.odb
place: $(B)/3_place.odb $(B)/3_place.png $(B)/3_place_paths.rpt

$(B)/2_1_init.stamp: $(SYNTH_VERILOG) FORCE
	$(call stamp,$(SYNTH_VERILOG) $(FLOW_DIR)/floorplan.tcl,$(LEF_FILES) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_UTILIZATION) $(DIE_MARGIN) $(TAP_DISTANCE) $(TAP_CELL_NAME) $(PLACE_SITE))
$(B)/2_1_init.odb: $(B)/2_1_init.stamp
	$(call run_stage,,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)

$(B)/2_2_macros.stamp: $(B)/2_1_init.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/macros.py,$(CHANNEL_WIDTH) $(BANK_GAP) $(MACRO_HALO) $(PDN_M5_PITCH))
$(B)/2_2_macros.odb: $(B)/2_2_macros.stamp | $(B)/2_1_init.odb
	$(call run_stage,$(B)/2_1_init.odb,$(OPENROAD_PY) $(FLOW_DIR)/macros.py)

$(B)/2_3_pins.stamp: $(B)/2_2_macros.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/pins.py,$(CHANNEL_WIDTH) $(PIN_TRACK_STEP) $(SIDE_PIN_PITCH))
$(B)/2_3_pins.odb: $(B)/2_3_pins.stamp | $(B)/2_2_macros.odb
	$(call run_stage,$(B)/2_2_macros.odb,$(OPENROAD_PY) $(FLOW_DIR)/pins.py)

$(B)/2_4_pdn.stamp: $(B)/2_3_pins.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/pdn.tcl,$(TAP_DISTANCE) $(TAP_CELL_NAME) $(PDN_M5_PITCH) $(PDN_M6_PITCH) $(PDN_M7_PITCH) $(M7_RESERVED_EVERY) $(PDN_M9_PITCH) $(PDN_MACRO_M5_PITCH))
$(B)/2_4_pdn.odb: $(B)/2_4_pdn.stamp | $(B)/2_3_pins.odb
	$(call run_stage,$(B)/2_3_pins.odb,$(OPENROAD_RUN) $(FLOW_DIR)/pdn.tcl)

$(B)/2_5_reserve.stamp: $(B)/2_4_pdn.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/reserve_m7.py,$(M7_RESERVED_EVERY))
$(B)/2_5_reserve.odb: $(B)/2_5_reserve.stamp | $(B)/2_4_pdn.odb
	$(call run_stage,$(B)/2_4_pdn.odb,$(OPENROAD_PY) $(FLOW_DIR)/reserve_m7.py)

$(B)/2_6_scan.stamp: $(B)/2_5_reserve.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/scan_swap.py,$(TIELO_CELL_AND_PORT))
$(B)/2_6_scan.odb: $(B)/2_6_scan.stamp | $(B)/2_5_reserve.odb
	$(call run_stage,$(B)/2_5_reserve.odb,$(OPENROAD_PY) $(FLOW_DIR)/scan_swap.py)

$(B)/2_floorplan.odb: $(B)/2_6_scan.odb
	cp $< $@

$(B)/3_1_gpl.stamp: $(B)/2_6_scan.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/gpl.tcl $(TIMING_FILES),$(TIMING_SETTINGS) $(PLACE_DENSITY) $(CELL_PAD) $(MAX_FANOUT))
$(B)/3_1_gpl.odb: $(B)/3_1_gpl.stamp | $(B)/2_floorplan.odb
	$(call run_stage,$(B)/2_floorplan.odb,$(OPENROAD_RUN) $(FLOW_DIR)/gpl.tcl)

$(B)/3_2_stitch.stamp: $(B)/3_1_gpl.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/scan_stitch.py,$(SCAN_CHAINS_CLK) $(SCAN_PASSES))
$(B)/3_2_stitch.odb: $(B)/3_2_stitch.stamp | $(B)/3_1_gpl.odb
	$(call run_stage,$(B)/3_1_gpl.odb,SCAN_CHAIN_LIST=$(B)/scan_chains.txt $(OPENROAD_PY) $(FLOW_DIR)/scan_stitch.py)

$(B)/3_3_resized.stamp: $(B)/3_2_stitch.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/resize.tcl $(TIMING_FILES),$(TIMING_SETTINGS) $(MAX_FANOUT) $(MAX_WIRE_LENGTH) $(REPAIR_TNS_PERCENT) $(REPAIR_MAX_UTILIZATION) $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT) $(TIE_SEPARATION))
$(B)/3_3_resized.odb: $(B)/3_3_resized.stamp | $(B)/3_2_stitch.odb
	$(call run_stage,$(B)/3_2_stitch.odb,$(OPENROAD_RUN) $(FLOW_DIR)/resize.tcl)

$(B)/3_place.stamp: $(B)/3_3_resized.stamp FORCE
	$(call stamp,$< $(FLOW_DIR)/detail.tcl $(TIMING_FILES),$(TIMING_SETTINGS) $(DETAIL_MAX_DISPLACEMENT))
$(B)/3_place.odb: $(B)/3_place.stamp | $(B)/3_3_resized.odb
	$(call run_stage,$(B)/3_3_resized.odb,PLACE_REPORT=$(B)/3_place_timing.rpt $(OPENROAD_RUN) $(FLOW_DIR)/detail.tcl)

$(B)/3_place.png: $(B)/3_place.odb $(FLOW_DIR)/layout_image.py
	@INPUT_DB=$< IMAGE_FILE=$@ $(OPENROAD_PY) $(FLOW_DIR)/layout_image.py > $(B)/logs/3_place_image.log 2>&1 || \
	  { tail -5 $(B)/logs/3_place_image.log; exit 1; }

$(B)/3_place_paths.rpt: $(B)/3_place.odb $(FLOW_DIR)/place_paths.tcl $(PATH_CLASSES)
	@echo "stage $(notdir $@)"
	@INPUT_DB=$< PATH_REPORT=$@.tmp $(OPENROAD_RUN) $(FLOW_DIR)/place_paths.tcl > $(B)/logs/3_place_paths.log 2>&1 || \
	  { tail -20 $(B)/logs/3_place_paths.log; rm -f $@.tmp; exit 1; }
	@grep '^timing:' $(B)/logs/3_place_paths.log
	@mv $@.tmp $@

# global-route estimate of the placed design, outside the stage chain
.PHONY: congestion
congestion: $(B)/3_place.odb
	@echo "stage congestion"
	@INPUT_DB=$< CONGESTION_REPORT=$(B)/3_place_congestion.rpt $(OPENROAD_RUN) $(FLOW_DIR)/congestion.tcl > $(B)/logs/3_place_congestion.log 2>&1 || \
	  { tail -20 $(B)/logs/3_place_congestion.log; exit 1; }
	@grep -A14 'Final congestion report' $(B)/logs/3_place_congestion.log

.PHONY: stitch
stitch: $(B)/3_2_stitch.odb
