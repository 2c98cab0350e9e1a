include flow/config.mk
-include flow/pnr.mk
-include formal/model.mk
-include flow/backend.mk
-include flow/views.mk
-include verify/netlist.mk

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_OUT := $(ROOT_DIR)/build/signoff
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACED_ODB ?= $(BUILD_DIR)/3_2_stitch.odb
CHAIN_LIST ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: synth synth-units bench signoff $(SIGNOFF_STEPS) four-state scan-shift vt-share bus-plan ci ci-function ci-model ci-synth ci-four-state ci-gpl ci-early ci-floorplan ci-bus-plan

# synthesis
synth: $(SYNTH_VERILOG)

# Synthesis reruns when the content of its inputs changes, not their dates.
# Of design.json only the entries that synthesis reads count, so that a change
# of the bench's files or arguments does not start the layout again.
SYNTH_JSON_KEYS := top files inc clocks
$(BUILD_DIR)/1_synth.stamp: FORCE
	@mkdir -p $(BUILD_DIR)
	@{ cat $(RTL_FILES) flow/synth_read.tcl flow/synth.tcl flow/config.mk; \
	   python3 -c 'import json, sys; d = json.load(open("design.json")); \
	     json.dump({k: d[k] for k in sys.argv[1:]}, sys.stdout, sort_keys=True)' $(SYNTH_JSON_KEYS); } \
	  | sha1sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi

# Synthesis runs on one thread, because the netlist of the threaded abc and opt
# passes depends on the order in which their jobs finish.
$(SYNTH_VERILOG): $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(BUILD_DIR)/logs
	@echo "synth: $(DESIGN_NAME) at the slow corner"
	@start=$$(date +%s); \
	TMPDIR=/tmp $(YOSYS) -c flow/synth_read.tcl > $(BUILD_DIR)/logs/1_synth_read.log 2>&1 || \
	  { tail -30 $(BUILD_DIR)/logs/1_synth_read.log; rm -f $@; exit 1; }; \
	YOSYS_MAX_THREADS=1 TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(BUILD_DIR)/logs/1_synth.log 2>&1 || \
	  { tail -30 $(BUILD_DIR)/logs/1_synth.log; rm -f $@; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s, $$(grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(SYNTH_STAT) | awk '{print $$1}') cells"

# Each unit alone, for its share of cells. Flat synthesis merges equal
# registers across units, so the shares add up to a little more than the top.
UNITS := fetch_unit miss_coalescer fill_crossbar store_control ring_node
UNIT_DIR := $(BUILD_DIR)/units

synth-units: $(foreach unit,$(UNITS),$(UNIT_DIR)/$(unit).stat)

$(UNIT_DIR)/%.stat: $(RTL_FILES) design.json flow/synth_read.tcl flow/synth.tcl flow/config.mk
	@mkdir -p $(UNIT_DIR)
	@SYNTH_TOP=$* SYNTH_VERILOG=$(UNIT_DIR)/$*.v SYNTH_STAT=$@ TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth_read.tcl > $(UNIT_DIR)/$*_read.log 2>&1 || \
	  { tail -30 $(UNIT_DIR)/$*_read.log; rm -f $@; exit 1; }
	@SYNTH_TOP=$* SYNTH_VERILOG=$(UNIT_DIR)/$*.v SYNTH_STAT=$@ YOSYS_MAX_THREADS=1 TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(UNIT_DIR)/$*.log 2>&1 || \
	  { tail -30 $(UNIT_DIR)/$*.log; rm -f $@; exit 1; }
	@echo "synth: $* $$(grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $@ | awk '{print $$1}') cells"

# sign-off
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The whole sign-off run, then the project's own checks on the routed design.
# Every step runs even after a failure, so that one run lists every miss.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_STEPS := signoff-run signoff-scan-shift signoff-four-state signoff-floorplan signoff-bus-plan signoff-vt-share signoff-clocks \
  signoff-views signoff-netlist-latency

signoff: $(FINAL_ODB) $(FINAL_GDS) $(FINAL_VERILOG)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(DESIGN_NAME)

signoff-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) CHAIN_LIST=$(SCAN_CHAIN_FINAL)

signoff-four-state:
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FINAL_VERILOG) \
	  FOUR_STATE_DIR=$(BUILD_DIR)/four_state_final

signoff-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --self-test --chains $(SCAN_CHAIN_FINAL) $(FINAL_ODB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --chains $(SCAN_CHAIN_FINAL) $(FINAL_ODB)

signoff-bus-plan:
	$(MAKE) --no-print-directory bus-plan BUS_ODB=$(FINAL_ODB)

signoff-vt-share:
	$(MAKE) --no-print-directory vt-share VT_ODB=$(FINAL_ODB)

signoff-clocks:
	$(MAKE) --no-print-directory clock_report CLOCK_DB=$(FINAL_ODB) CLOCK_PARASITICS=extracted

signoff-views:
	$(MAKE) --no-print-directory views

signoff-netlist-latency:
	$(MAKE) --no-print-directory netlist-latency

# four-state run
# No control output of the netlist may be unknown once reset has acted. The
# same run without a reset must fail, which shows that the check sees an X.
FOUR_STATE_NETLIST ?= $(SYNTH_VERILOG)

FOUR_STATE_DIR ?= $(BUILD_DIR)/four_state

four-state: $(FOUR_STATE_NETLIST)
	scripts/four_state.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)
	@if scripts/four_state.sh $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)_unreset +no_reset > /dev/null; then \
	  echo "four-state: the run without a reset passed, so the check sees no X"; exit 1; \
	else \
	  echo "four-state: the run without a reset failed, as it must"; \
	fi

# scan shift
# A pattern is pushed through every chain of the stitched netlist. The same
# run with chain 3 cut must fail, which shows that a broken chain is seen.
SCAN_ODB ?= $(BUILD_DIR)/6_final.odb
SCAN_WORK := $(BUILD_DIR)/scan_shift

scan-shift: $(SCAN_ODB)
	@mkdir -p $(SCAN_WORK)
	echo "read_db $(SCAN_ODB); write_verilog $(SCAN_WORK)/netlist.v" | $(OPENROAD) -no_init -exit > $(SCAN_WORK)/write.log 2>&1
	python3 scripts/scan_shift.py $(SCAN_WORK)/netlist.v $(CHAIN_LIST) $(SCAN_WORK)/chains
	@if python3 scripts/scan_shift.py $(SCAN_WORK)/netlist.v $(CHAIN_LIST) $(SCAN_WORK)/cut --break-chain 3 > $(SCAN_WORK)/cut.log; then \
	  echo "scan-shift: the run with chain 3 cut passed, so a broken chain goes unseen"; exit 1; \
	else \
	  echo "scan-shift: the run with chain 3 cut failed, as it must"; \
	fi

# threshold flavours
VT_ODB ?= $(BUILD_DIR)/6_final.odb

vt-share: $(VT_ODB)
	$(OPENROAD) -python -exit scripts/check_vt_share.py --self-test $(VT_ODB)

# bus plan
BUS_ODB ?= $(BUILD_DIR)/3_place.odb

bus-plan: $(BUS_ODB)
	$(OPENROAD) -python -exit scripts/check_bus_plan.py --self-test $(BUS_ODB)
	$(OPENROAD) -python -exit scripts/check_bus_plan.py $(BUS_ODB)

# ci
# Every step runs even after a failure, so that one run lists all that broke.
# The model's tests are a step once tests/test_model.py exists.
CI_STEPS := ci-function $(if $(wildcard tests/test_model.py),ci-model) ci-synth ci-four-state ci-gpl ci-early ci-floorplan ci-bus-plan netlist-latency-self-test

ci:
	@$(if $(wildcard tests/test_model.py),,echo "ci: ci-model not run, tests/test_model.py does not exist yet";) \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

# Debian's python3-pytest, which .ci/run installs, so a new machine needs no pip.
PYTEST_PYTHON ?= /usr/bin/python3

ci-model:
	$(PYTEST_PYTHON) -m pytest -q -p no:cacheprovider tests

ci-synth: synth

ci-four-state: ci-synth
	$(MAKE) --no-print-directory four-state

ci-gpl: ci-synth
	$(MAKE) --no-print-directory stitch

ci-early:
	@test -f $(PLACED_ODB) || { echo "ci-early: $(PLACED_ODB) is missing"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/ci_early

ci-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --self-test --chains $(CHAIN_LIST) $(PLACED_ODB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --chains $(CHAIN_LIST) $(PLACED_ODB)

ci-bus-plan:
	$(OPENROAD) -python -exit scripts/check_bus_plan.py --self-test $(PLACED_ODB)
	$(OPENROAD) -python -exit scripts/check_bus_plan.py $(PLACED_ODB)
