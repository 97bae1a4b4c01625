# Unit bench of the lane counters, on the module and on a copy whose counters wrap

COUNTER_UNIT = $(BUILD)/unit
COUNTER_SOURCE = rtl/top/lane_counters.v
COUNTER_BENCH = tb/unit/lane_counters_tb.sv

# $(call counter_bench,SOURCE,FOLDER): the bench on SOURCE, with its log and exit status in FOLDER
define counter_bench
	@mkdir -p $(2)
	@printf '%s\n' $(1) $(COUNTER_BENCH) > $(2)/files.f
	LIST=$(2)/files.f; TOP=lane_counters_tb; $(SIMULATE) > $(2)/sim.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(MISS|PASS|FAIL) |^lane counters: ' $(2)/sim.log || true
endef

.PHONY: counter-test counter-selftest
counter-test:
	$(call counter_bench,$(COUNTER_SOURCE),$(COUNTER_UNIT)/counters)
	@if [ "$$(cat $(COUNTER_UNIT)/counters/status)" = 0 ] && grep -q '^PASS lane_counters_tb$$' $(COUNTER_UNIT)/counters/sim.log; \
	then echo "PASS counter-test"; \
	else echo "FAIL counter-test, see $(COUNTER_UNIT)/counters/sim.log"; exit 1; fi

# The copy adds without saturation, so a full counter wraps to its increment. The bench must reach
# its verdict there and fail.
counter-selftest:
	@mkdir -p $(COUNTER_UNIT)/wrap
	sed 's/sum\[32\] ? 32.hFFFF_FFFF : sum\[31:0\]/sum[31:0]/' $(COUNTER_SOURCE) > $(COUNTER_UNIT)/wrap/lane_counters.v
	@if cmp -s $(COUNTER_SOURCE) $(COUNTER_UNIT)/wrap/lane_counters.v; \
	then echo "FAIL counter-selftest: no saturation found to replace in $(COUNTER_SOURCE)"; exit 1; fi
	$(call counter_bench,$(COUNTER_UNIT)/wrap/lane_counters.v,$(COUNTER_UNIT)/wrap)
	@if [ "$$(cat $(COUNTER_UNIT)/wrap/status)" != 0 ] && grep -q '^FAIL lane_counters_tb$$' $(COUNTER_UNIT)/wrap/sim.log; \
	then echo "PASS counter-selftest: the bench fails on counters that wrap"; \
	else echo "FAIL counter-selftest: no FAIL verdict from the bench on counters that wrap, see $(COUNTER_UNIT)/wrap/sim.log"; exit 1; fi

# Every run of the top bench in the simulator, with a probe bound into each lane's counters. The
# self-test runs one of them on a copy of the top that shows each lane's reset to its counters as a loss
# of lock, which meets their local reset in the first cycle after the core reset.
PROBE_ENV = SIMULATE='$(SIMULATE)' SIM_CELLS=$(SIM_CELLS)

.PHONY: counter-probe counter-probe-selftest
counter-probe: $(SIM_CELLS)
	$(PROBE_ENV) bash checks/counter_probe.sh $(COUNTER_UNIT)/probe rtl/top/rx_cluster.v

counter-probe-selftest: $(SIM_CELLS)
	@mkdir -p $(COUNTER_UNIT)/probe_early
	sed 's/\.lock_lost                (lock_lost),/.lock_lost                (lock_lost | ~lane_rst_n),/' rtl/top/rx_cluster.v \
	  > $(COUNTER_UNIT)/probe_early/rx_cluster.v
	@if cmp -s rtl/top/rx_cluster.v $(COUNTER_UNIT)/probe_early/rx_cluster.v; \
	then echo "FAIL counter-probe-selftest: no lock_lost connection found to replace in rtl/top/rx_cluster.v"; exit 1; fi
	-$(PROBE_ENV) bash checks/counter_probe.sh $(COUNTER_UNIT)/probe_early $(COUNTER_UNIT)/probe_early/rx_cluster.v correctable
	@if grep -q '^BENCH FAIL counter probe: [0-9]* events lost' $(COUNTER_UNIT)/probe_early/correctable.log; \
	then echo "PASS counter-probe-selftest: the probe fails the bench on an event in the first cycle after the core reset"; \
	else echo "FAIL counter-probe-selftest: no probe failure, see $(COUNTER_UNIT)/probe_early/correctable.log"; exit 1; fi
