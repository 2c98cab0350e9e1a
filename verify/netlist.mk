# latency runs on the routed netlist
# These targets name their inputs in variables and take no make prerequisites,
# so that they never start a rebuild of the database they read.
NETSIM_DIR ?= $(ROOT_DIR)/build/netsim
NETSIM_ODB ?= $(FINAL_ODB)
NETSIM_SPEF ?= $(BUILD_DIR)/6_final.spef
NETSIM_NETLIST ?= $(FINAL_VERILOG)
NETSIM_BENCH ?= tb/litija_isc_tb.sv
NETSIM_PERIOD_NS ?= 0.943
NETSIM_TESTS ?= latency workload
NETSIM_CONFIG ?= signoff/litija_isc.toml
NETSIM_SDF := $(NETSIM_DIR)/6_final_slow.sdf
NETSIM_ARRIVAL := $(NETSIM_DIR)/clock_arrival.txt
NETSIM_RUN := $(NETSIM_DIR)/sdf_$(NETSIM_PERIOD_NS)
NETSIM_ZERO := $(NETSIM_DIR)/zero_delay

.PHONY: netlist-sdf netlist-latency netlist-latency-zero netlist-latency-self-test

netlist-sdf:
	@for file in $(NETSIM_ODB) $(NETSIM_SPEF); do test -s $$file || { echo "netlist-sdf: $$file is missing"; exit 1; }; done
	@mkdir -p $(NETSIM_DIR)
	NETSIM_ODB=$(NETSIM_ODB) NETSIM_SPEF=$(NETSIM_SPEF) NETSIM_SDF=$(NETSIM_SDF) NETSIM_ARRIVAL=$(NETSIM_ARRIVAL) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit verify/netlist_sdf.tcl > $(NETSIM_DIR)/sdf.log 2>&1 || \
	  { tail -20 $(NETSIM_DIR)/sdf.log; exit 1; }
	@grep '^netlist_sdf:' $(NETSIM_DIR)/sdf.log

# The bench's latency and workload runs on the netlist with slow-corner delays,
# the block clock pin driven ahead of the bench clock by the mean clock arrival.
# The store is loaded at a 10 ns clock, which takes the latency run from about
# 25,000 edges to 6,400.
NETSIM_LOAD_PERIOD_NS ?= 10

netlist-latency: netlist-sdf
	@test -s $(NETSIM_NETLIST) || { echo "netlist-latency: $(NETSIM_NETLIST) is missing"; exit 1; }
	python3 scripts/netlist_latency.py run --netlist $(NETSIM_NETLIST) --bench $(NETSIM_BENCH) --work $(NETSIM_RUN) \
	  --sdf $(NETSIM_SDF) --period-ns $(NETSIM_PERIOD_NS) --load-period-ns $(NETSIM_LOAD_PERIOD_NS) \
	  --clock-advance-ns $$(awk '/^clk_mean_arrival_ps/ {print $$2 / 1000}' $(NETSIM_ARRIVAL)) \
	  --signoff-config $(NETSIM_CONFIG) $(NETSIM_TESTS)
	python3 scripts/netlist_latency.py check --signoff-config $(NETSIM_CONFIG) \
	  --latency $(NETSIM_RUN)/latency.log --workload $(NETSIM_RUN)/workload.log

# The same runs without delays, with 20 ps at each flop output. The outputs
# settle 20 ps after the edge here, so the sample point at the end of the
# output budget, which these runs share, decides nothing.
netlist-latency-zero:
	@test -s $(NETSIM_NETLIST) || { echo "netlist-latency-zero: $(NETSIM_NETLIST) is missing"; exit 1; }
	python3 scripts/netlist_latency.py run --netlist $(NETSIM_NETLIST) --bench $(NETSIM_BENCH) --work $(NETSIM_ZERO) \
	  --period-ns $(NETSIM_PERIOD_NS) --signoff-config $(NETSIM_CONFIG) $(NETSIM_TESTS)
	python3 scripts/netlist_latency.py check --signoff-config $(NETSIM_CONFIG) \
	  --latency $(NETSIM_ZERO)/latency.log --workload $(NETSIM_ZERO)/workload.log

# Each case holds one fault and names, in its first line, what the check must
# print on it. The check must fail with that line.
NETSIM_BAD_CASES := tests/cases/netlist_latency_fill_10_cycles.txt tests/cases/netlist_latency_no_hit_figure.txt \
  tests/cases/netlist_latency_fill_after_budget.txt tests/cases/netlist_latency_sampled_at_falling_edge.txt \
  tests/cases/netlist_latency_sample_off_point.txt

netlist-latency-self-test:
	@for case in $(NETSIM_BAD_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "netlist-latency-self-test: $$case names no expected line"; exit 1; }; \
	  if output=$$(python3 scripts/netlist_latency.py check --latency $$case); then \
	    echo "netlist-latency-self-test: $$case passed, so the check misses its fault"; exit 1; \
	  elif ! grep -qxF "$$expected" <<< "$$output"; then \
	    echo "netlist-latency-self-test: $$case failed without '$$expected'"; echo "$$output"; exit 1; \
	  else \
	    echo "netlist-latency-self-test: $$case failed, as it must ($$expected)"; \
	  fi; \
	done
