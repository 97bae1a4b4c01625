# Unit bench of the lane front: lock at AM_PERIOD 1,024 from its worst start, on the RTL and on a copy
# whose confirm looks one codeword too late

FRONT_UNIT = $(BUILD)/unit
FRONT_SOURCES = rtl/top/marker_search.v rtl/top/lane_lock.v rtl/top/lane_front.v
FRONT_BENCH = tb/unit/lane_front_tb.sv

# $(call front_bench,SOURCES,FOLDER): the bench on SOURCES, with its log and exit status in FOLDER
define front_bench
	@mkdir -p $(2)
	@printf '%s\n' $(1) $(FRONT_BENCH) > $(2)/files.f
	LIST=$(2)/files.f; TOP=lane_front_tb; $(SIMULATE) > $(2)/sim.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(MISS|PASS|FAIL) |^lane front: |^FIGURE ' $(2)/sim.log || true
endef

.PHONY: front-test front-selftest
front-test:
	$(call front_bench,$(FRONT_SOURCES),$(FRONT_UNIT)/front)
	@if [ "$$(cat $(FRONT_UNIT)/front/status)" = 0 ] && grep -q '^PASS lane_front_tb$$' $(FRONT_UNIT)/front/sim.log; \
	then echo "PASS front-test"; \
	else echo "FAIL front-test, see $(FRONT_UNIT)/front/sim.log"; exit 1; fi

# The copy reloads the codeword counter with AM_PERIOD instead of AM_PERIOD - 1, so every confirm
# compares data and the lane never locks. The bench must reach its verdict there and fail.
front-selftest:
	@mkdir -p $(FRONT_UNIT)/late_confirm
	sed 's/slot_due ? am_period - 16.d1 :/slot_due ? am_period :/' rtl/top/lane_lock.v > $(FRONT_UNIT)/late_confirm/lane_lock.v
	@if cmp -s rtl/top/lane_lock.v $(FRONT_UNIT)/late_confirm/lane_lock.v; \
	then echo "FAIL front-selftest: no codeword counter reload found to replace in rtl/top/lane_lock.v"; exit 1; fi
	$(call front_bench,rtl/top/marker_search.v $(FRONT_UNIT)/late_confirm/lane_lock.v rtl/top/lane_front.v,$(FRONT_UNIT)/late_confirm)
	@if [ "$$(cat $(FRONT_UNIT)/late_confirm/status)" != 0 ] && grep -q '^FAIL lane_front_tb$$' $(FRONT_UNIT)/late_confirm/sim.log; \
	then echo "PASS front-selftest: the bench fails on a lane that confirms one codeword late"; \
	else echo "FAIL front-selftest: no FAIL verdict from the bench on a late confirm, see $(FRONT_UNIT)/late_confirm/sim.log"; exit 1; fi
