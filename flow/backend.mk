BE := $(BUILD_DIR)
BE_FLOW := $(ROOT_DIR)/flow
BE_OPENROAD = $(OPENROAD) -threads $(THREADS) -no_init -exit
PYTHON_EXE ?= python3

# clock tree
export CTS_BUFFER := BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER := M5
export MACRO_TAP_LEVELS := 5
export CLOCK_GATE_CELL := ICGx4_ASAP7_75t_R
export MAX_GATE_SINKS := 48
# a register leaf buffer farther than this from its registers' middle is moved there (um)
export LEAF_MOVE_DISTANCE := 10

# scan ports
export SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_R
# clock inputs, which keep their trees instead of a port buffer (not CLOCK_PORTS,
# which scripts/clock_report.tcl reads as its port groups)
export CLOCK_INPUTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(ROOT_DIR)/design.json"))["clocks"]))')

# repair after the tree
# Hold is repaired again on global-route parasitics, so the margin covers only
# the step from those to extraction. The SDC's 8 ps of hold uncertainty is on
# top of it.
export HOLD_MARGIN := 5
export HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export MAX_BUFFER_PERCENT := 30
export SETUP_MARGIN := 0
export SETUP_TNS_PERCENT := 100

# routing
export CLOCK_LAYERS := M4-$(MAX_ROUTING_LAYER)
export GRT_ADJUSTMENT := 0.25
# Nets of 10 to 40 fF carry about 15% more capacitance once routed than on the
# global-route estimate (run G1), so the repair there keeps 20% in hand.
export GRT_SLEW_MARGIN := 20
export DRT_END_ITERATION := 64

# hand-off
export VIEWS_DIR := $(BE)/views
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export PHYSICAL_ONLY_CELLS := $(TAP_CELL_NAME) $(FILL_CELLS)

# The first back-end stage takes the placement stage's stamp. PLACE_STAMP can
# name a placed database instead, to run the back end on a copy of it.
PLACE_STAMP ?= $(BE)/3_place.stamp
PLACE_ODB ?= $(BE)/3_place.odb
BE_TIMING = $(BE_FLOW)/corners.tcl $(SDC_FLOW) $(wildcard $(dir $(SDC_FLOW))*.sdc)
BE_LIBS = $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SET_RC_TCL) $(CTS_WIRE_LAYER)

define backend_stage
	@mkdir -p $(BE)/logs
	@echo "stage $(notdir $@)"
	@start=$$(date +%s); \
	INPUT_DB=$(1) OUTPUT_DB=$@.tmp $(2) > $(BE)/logs/$(basename $(notdir $@)).log 2>&1 || \
	  { tail -30 $(BE)/logs/$(basename $(notdir $@)).log; rm -f $@.tmp; exit 1; }; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s"
	@grep -E '^(cts|restitch|timing|route|eco|fill|final|gds|views|clock):' $(BE)/logs/$(basename $(notdir $@)).log || true
	@mv $@.tmp $@
endef

.PHONY: cts route final views clock_report FORCE
FORCE:

cts: $(BE)/4_cts.odb
route: $(BE)/5_route.odb
final: $(BE)/6_final.odb $(BE)/6_final.gds

# clock tree
$(BE)/4_1_cts.stamp: $(PLACE_STAMP) FORCE
	$(call stamp,$< $(BE_FLOW)/cts.tcl $(BE_TIMING),$(BE_LIBS) $(CTS_BUFFER) $(MACRO_TAP_LEVELS) $(CLOCK_GATE_CELL) $(MAX_GATE_SINKS) $(LEAF_MOVE_DISTANCE))
$(BE)/4_1_cts.odb: $(BE)/4_1_cts.stamp | $(PLACE_ODB)
	$(call backend_stage,$(PLACE_ODB),$(BE_OPENROAD) $(BE_FLOW)/cts.tcl)

# The chains are stitched again along the tree's leaves, and the chain list
# of the final netlist is the one written here.
SCAN_CHAIN_FINAL := $(BE)/scan_chains_final.txt
$(BE)/4_2_restitch.stamp: $(BE)/4_1_cts.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/scan_restitch.py,$(SCAN_PASSES) $(SCAN_PORT_BUFFER) $(CLOCK_INPUTS))
$(BE)/4_2_restitch.odb: $(BE)/4_2_restitch.stamp | $(BE)/4_1_cts.odb
	$(call backend_stage,$(BE)/4_1_cts.odb,SCAN_CHAIN_INPUT=$(BE)/scan_chains.txt \
	  SCAN_CHAIN_LIST=$(SCAN_CHAIN_FINAL).tmp $(BE_OPENROAD) -python $(BE_FLOW)/scan_restitch.py)
	@mv $(SCAN_CHAIN_FINAL).tmp $(SCAN_CHAIN_FINAL)

# The repair on placement parasitics comes before the balance, so that the
# balance is judged on the global route that the next stage repairs on, with
# no stage between them that adds or moves more than its own tree cells. In
# run C2 the repair came after the balance, and its 1,158 cells and a cloned
# gate moved the branch means from 504-729 ps to 582-875 ps at the next
# global route.
$(BE)/4_3_repair.stamp: $(BE)/4_2_restitch.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/cts_repair.tcl $(BE_TIMING),$(BE_LIBS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_CELLS) $(MAX_BUFFER_PERCENT))
$(BE)/4_3_repair.odb: $(BE)/4_3_repair.stamp | $(BE)/4_2_restitch.odb
	$(call backend_stage,$(BE)/4_2_restitch.odb,$(BE_OPENROAD) $(BE_FLOW)/cts_repair.tcl)

$(BE)/4_4_balance.stamp: $(BE)/4_3_repair.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/cts_balance.tcl $(BE_TIMING),$(BE_LIBS) $(CTS_BUFFER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(GRT_ADJUSTMENT))
$(BE)/4_4_balance.odb: $(BE)/4_4_balance.stamp | $(BE)/4_3_repair.odb
	$(call backend_stage,$(BE)/4_3_repair.odb,$(BE_OPENROAD) $(BE_FLOW)/cts_balance.tcl)

$(BE)/4_cts.odb: $(BE)/4_4_balance.odb
	cp $< $@

# Skew and insertion delay at the slow and fast corners, one session each.
# CLOCK_DB and CLOCK_PARASITICS (placement or extracted) name another stage.
# The spread over all registers of a clock is held to a tenth of its period,
# so that no path loses more than that to skew, and the latest arrival to 60%
# of the period, since 5% OCV on two unshared branches of that length costs up
# to 6% of the cycle. The same report with a 1 ps spread budget must fail,
# and is run first.
CLOCK_DB ?= $(BE)/4_cts.odb
CLOCK_PARASITICS ?= placement
export CLOCK_MAX_SPREAD_PCT ?= 10
export CLOCK_MAX_INSERTION_PCT ?= 60
clock_report:
	@test -f $(CLOCK_DB) || { echo "clock: $(CLOCK_DB) is missing"; exit 1; }
	@if CLOCK_MAX_SPREAD_PCT=0.1 CLOCK_CORNER=slow CLOCK_LIBS="$(strip $(call view_libs,slow))" INPUT_DB=$(CLOCK_DB) \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(BE_OPENROAD) scripts/clock_report.tcl > $(BE)/logs/clock_bad.log 2>&1; then \
	  echo "clock: the report passed a 1 ps spread budget, so it sees no skew"; exit 1; \
	elif grep -q '^clock: FAIL clk spread' $(BE)/logs/clock_bad.log; then \
	  echo "clock: the report with a 1 ps spread budget failed, as it must"; \
	else \
	  tail -5 $(BE)/logs/clock_bad.log; exit 1; \
	fi
	@rm -f $(basename $(CLOCK_DB))_clocks.rpt
	@failed=0; $(foreach corner,slow fast, \
	  CLOCK_CORNER=$(corner) CLOCK_LIBS="$(strip $(call view_libs,$(corner)))" INPUT_DB=$(CLOCK_DB) \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(BE_OPENROAD) scripts/clock_report.tcl > $(BE)/logs/clock_$(corner).log 2>&1 || \
	    { grep -q '^clock: FAIL' $(BE)/logs/clock_$(corner).log || { tail -5 $(BE)/logs/clock_$(corner).log; exit 1; }; failed=1; }; \
	  grep '^clock:' $(BE)/logs/clock_$(corner).log | tee -a $(basename $(CLOCK_DB))_clocks.rpt;) \
	test $$failed -eq 0

# routing
$(BE)/5_1_grt.stamp: $(BE)/4_4_balance.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/global_route.tcl $(BE_TIMING),$(BE_LIBS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(GRT_ADJUSTMENT) $(GRT_SLEW_MARGIN) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_CELLS) $(MAX_BUFFER_PERCENT))
# The stage writes its unrepaired database on the way; a missing one is made
# by running the whole stage.
$(BE)/5_1_grt_unrepaired.odb:
	$(MAKE) --no-print-directory $(BE)/5_1_grt.odb
$(BE)/5_1_grt.odb: $(BE)/5_1_grt.stamp | $(BE)/4_cts.odb
	$(call backend_stage,$(BE)/4_cts.odb,CONGESTION_REPORT=$(BE)/5_1_grt_congestion.rpt FAILED_DB=$(BE)/5_1_grt-failed.odb \
	  ROUTED_ONLY_DB=$(BE)/5_1_grt_unrepaired.odb $(BE_OPENROAD) $(BE_FLOW)/global_route.tcl)

# Hot spots of each congestion report that global route left, with the cells
# and macros under them.
.PHONY: congestion_spots
congestion_spots:
	@reports="$(wildcard $(BE)/5_1_grt_congestion*.rpt)"; \
	test -n "$$reports" || { echo "congestion: no report of global route in $(BE)"; exit 1; }; \
	for report in $$reports; do \
	  CONGESTION_REPORT=$$report INPUT_DB=$(BE)/4_cts.odb $(OPENROAD) -python -exit $(BE_FLOW)/congestion_spots.py \
	    > $(BE)/logs/congestion_spots.log 2>&1 || { tail -5 $(BE)/logs/congestion_spots.log; exit 1; }; \
	  grep '^congestion:' $(BE)/logs/congestion_spots.log; \
	done

# DRT_INPUT=$(BE)/5_1_grt_unrepaired.odb routes the global route as it was
# before the repairs on its parasitics, which the same stage writes first.
# Those repairs took over 80 minutes in run B4, and that run used it to reach
# sign-off within one session; its timing is then the tree's, unrepaired.
DRT_INPUT ?= $(BE)/5_1_grt.odb
$(BE)/5_2_drt.stamp: $(BE)/5_1_grt.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(DRT_END_ITERATION) $(notdir $(DRT_INPUT)))
$(BE)/5_2_drt.odb: $(BE)/5_2_drt.stamp | $(DRT_INPUT)
	$(call backend_stage,$(DRT_INPUT),DRC_REPORT=$(BE)/5_2_drt_violations.rpt $(BE_OPENROAD) $(BE_FLOW)/route.tcl)

# post-route ECO
# The last violations are repaired on the extracted routed design, and only
# the nets that the repairs touched are routed again.
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_REPAIR_ITERATIONS := 1000
# clock leaves of the routed tree (flow/eco_clock.tcl)
# The step is off: with it, the resizer's first incremental global route in
# run E3 (try 4) was still maze-routing the touched tree nets after 10
# minutes and was stopped. A trial that took the tree's non-default
# rules off first routed them in 4 s; see runs/e2_e3_post_route_eco.rst.
export ECO_CLOCK ?= 0
export ECO_LEAF_DISTANCE := 15
export ECO_LEAF_SPAN := 40
export ECO_LEAF_STRONG := BUFx24_ASAP7_75t_L
export ECO_SKEW_MARGIN := 35
# the bus plan's stretch of 100 um, less a margin for legalisation
export ECO_MAX_STRETCH := 95
export ECO_STRETCH_BUFFER := BUFx6f_ASAP7_75t_R
$(BE)/5_3_eco_repair.stamp: $(BE)/5_2_drt.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/eco.tcl $(BE_FLOW)/eco_report.tcl $(BE_FLOW)/eco_extract.tcl $(BE_FLOW)/eco_clock.tcl $(BE_TIMING),$(BE_LIBS) $(RCX_RULES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(GRT_ADJUSTMENT) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN) $(MAX_BUFFER_PERCENT) $(DETAIL_MAX_DISPLACEMENT) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_REPAIR_ITERATIONS) $(ECO_MAX_STRETCH) $(ECO_STRETCH_BUFFER) $(ECO_CLOCK) $(ECO_LEAF_DISTANCE) $(ECO_LEAF_SPAN) $(ECO_LEAF_STRONG) $(ECO_SKEW_MARGIN))
$(BE)/5_3_eco_repair.odb: $(BE)/5_3_eco_repair.stamp | $(BE)/5_2_drt.odb
	$(call backend_stage,$(BE)/5_2_drt.odb,$(BE_OPENROAD) $(BE_FLOW)/eco.tcl)

# The ECO's detailed routing runs at a thread count of its own, pinned so
# that it repeats exactly: with 11 threads, the first routing stage of run
# D1 peaked at 46.0 GB of the machine's 47.
export ECO_ROUTE_THREADS := 8
export ECO_ROUTE_RETRIES := 3
# Pins that a route of a repaired database found without an access point
# (DRT-1231), whose nets' wires the route destroys before it starts. They
# belong to one routed database: runs E3 and E4 on D1's named
# u_fetch6.skid_line\[244\]_reg/SI and u_fetch5.g_entry\[4\].mask\[11\]_reg/SE
# (runs/e2_e3_post_route_eco.rst). R2's routed database has no such pin yet.
export ECO_ROUTE_PRE_RIP ?=
$(BE)/5_3_eco.stamp: $(BE)/5_3_eco_repair.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/eco_route.tcl $(BE_FLOW)/eco_report.tcl $(BE_TIMING),$(BE_LIBS) $(RCX_RULES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(DRT_END_ITERATION) $(ECO_ROUTE_THREADS) $(ECO_ROUTE_RETRIES) $(ECO_ROUTE_PRE_RIP))
$(BE)/5_3_eco.odb: $(BE)/5_3_eco.stamp | $(BE)/5_3_eco_repair.odb
	$(call backend_stage,$(BE)/5_3_eco_repair.odb,DRC_REPORT=$(BE)/5_3_eco_violations.rpt FAILED_DB=$(BE)/5_3_eco-failed.odb \
	  ECO_ROUTE_LOG=$(BE)/logs/5_3_eco.log \
	  $(OPENROAD) -threads $(ECO_ROUTE_THREADS) -no_init -exit $(BE_FLOW)/eco_route.tcl)

# threshold swap ECO
# Setup and hold are repaired on the extracted routed design by swapping
# cells between their L, R and SL twins alone, which share every wire and
# pin shape, so no net is routed again. On V4 (run E6) its setup swaps broke
# hold into the data macros, which its own timing did not show, so it is
# not the default.
export ECO_SWAP_SETUP_MARGIN := 10
export ECO_SWAP_SETUP_KEEP := 20
export ECO_SWAP_HOLD_KEEP := 25
# The hold rounds are off: on V4's routed design the first round stopped on
# a NULL object while it read the hold paths (runs/v4_release.rst).
export ECO_SWAP_HOLD_ROUNDS := 0
$(BE)/5_3_swap.stamp: $(BE)/5_2_drt.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/eco_swap.tcl $(BE_FLOW)/eco_report.tcl $(BE_FLOW)/eco_extract.tcl $(BE_TIMING),$(BE_LIBS) $(RCX_RULES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(GRT_ADJUSTMENT) $(DONT_USE_CELLS) $(HOLD_CELLS) $(HOLD_MARGIN) $(ECO_SWAP_SETUP_MARGIN) $(ECO_SWAP_SETUP_KEEP) $(ECO_SWAP_HOLD_KEEP) $(ECO_SWAP_HOLD_ROUNDS))
$(BE)/5_3_swap.odb: $(BE)/5_3_swap.stamp | $(BE)/5_2_drt.odb
	$(call backend_stage,$(BE)/5_2_drt.odb,$(BE_OPENROAD) $(BE_FLOW)/eco_swap.tcl)

# ECO_STAGE=0, the default, takes the routed design to fill without an ECO
# stage. ECO_STAGE=swap takes it through the threshold swaps, and
# ECO_STAGE=1 through the ECO stage with repairs and routing, which has not
# once given a routed result in runs E1 to E5 (E2 killed for memory, E3 and
# E4 stopped by DRT-1231, E5 by GRT-0228 in its setup repair;
# runs/e2_e3_post_route_eco.rst). The copy is made every time, since the
# choices leave the same file behind.
ECO_STAGE ?= 0
ROUTE_STAGE := $(if $(filter 0,$(ECO_STAGE)),5_2_drt,$(if $(filter swap,$(ECO_STAGE)),5_3_swap,5_3_eco))
$(BE)/5_route.odb: $(BE)/$(ROUTE_STAGE).odb FORCE
	cp $< $@

# fill and final database
$(BE)/6_1_fill.stamp: $(BE)/$(ROUTE_STAGE).stamp FORCE
	$(call stamp,$< $(BE_FLOW)/fill.tcl,$(FILL_CELLS) $(TAP_CELL_NAME))
$(BE)/6_1_fill.odb: $(BE)/6_1_fill.stamp | $(BE)/5_route.odb
	$(call backend_stage,$(BE)/5_route.odb,$(BE_OPENROAD) $(BE_FLOW)/fill.tcl)

$(BE)/6_final.stamp: $(BE)/6_1_fill.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/final.tcl $(BE_TIMING),$(BE_LIBS) $(RCX_RULES) $(PHYSICAL_ONLY_CELLS))
$(BE)/6_final.odb: $(BE)/6_final.stamp | $(BE)/6_1_fill.odb
	$(call backend_stage,$(BE)/6_1_fill.odb,FINAL_DEF=$(BE)/6_final.def.tmp FINAL_VERILOG=$(BE)/6_final.v.tmp \
	  FINAL_REPORT=$(BE)/6_final_timing.rpt $(BE_OPENROAD) $(BE_FLOW)/final.tcl)
	@mv $(BE)/6_final.def.tmp $(BE)/6_final.def
	@mv $(BE)/6_final.v.tmp $(BE)/6_final.v

$(BE)/6_final.def $(BE)/6_final.v: $(BE)/6_final.odb

$(BE)/6_gds.stamp: $(BE)/6_final.stamp FORCE
	$(call stamp,$< $(BE_FLOW)/stream_gds.py,$(LEF_FILES) $(GDS_FILES) $(KLAYOUT_TECH) $(GDS_ALLOW_EMPTY))
$(BE)/6_final.gds: $(BE)/6_gds.stamp | $(BE)/6_final.odb
	@echo "stage $(notdir $@)"
	@FINAL_DEF=$(BE)/6_final.def FINAL_GDS=$@.tmp.gds $(PYTHON_EXE) $(BE_FLOW)/stream_gds.py \
	  > $(BE)/logs/6_gds.log 2>&1 || { tail -20 $(BE)/logs/6_gds.log; rm -f $@.tmp.gds; exit 1; }
	@grep '^gds:' $(BE)/logs/6_gds.log
	@mv $@.tmp.gds $@

# hand-off views, one openroad session a corner
# With several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, so each corner has a session of its own.
view_libs = $(if $(filter slow,$(1)),$(SS_LIBS),$(if $(filter fast,$(1)),$(FF_LIBS),$(TT_LIBS))) $(MACRO_LIBS)

