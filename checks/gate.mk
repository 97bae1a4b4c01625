# Unit bench of lane control with the decoder tile and the kit's clock gate model, on the RTL and on
# a copy that holds the lane reset while the lane is off

GATE_UNIT = $(BUILD)/unit
GATE_CONTROL = rtl/top/lane_control.v
GATE_TILE = $(wildcard rtl/tile/*.v) rtl/common/clock_gate.v
GATE_BENCH = tb/unit/lane_gate_tb.sv

# $(call gate_bench,CONTROL,FOLDER): the bench on CONTROL, with its log and exit status in FOLDER
define gate_bench
	@mkdir -p $(2)
	@printf '%s\n' $(SIM_CELLS) $(1) $(GATE_TILE) $(GATE_BENCH) > $(2)/files.f
	LIST=$(2)/files.f; TOP=lane_gate_tb; $(SIMULATE) > $(2)/sim.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(MISS|PASS|FAIL) |^FIGURE ' $(2)/sim.log || true
endef

.PHONY: gate-test gate-selftest
gate-test: $(SIM_CELLS)
	$(call gate_bench,$(GATE_CONTROL),$(GATE_UNIT)/gate)
	@if [ "$$(cat $(GATE_UNIT)/gate/status)" = 0 ] && grep -q '^PASS lane_gate_tb$$' $(GATE_UNIT)/gate/sim.log; \
	then echo "PASS gate-test"; \
	else echo "FAIL gate-test, see $(GATE_UNIT)/gate/sim.log"; exit 1; fi

# The copy holds the lane reset through OFF, and the tile's gate, which its reset holds open, then
# passes an edge in every cycle that the lane is off. The bench must reach its verdict there and fail.
gate-selftest: $(SIM_CELLS)
	@mkdir -p $(GATE_UNIT)/reset_while_off
	sed '/lane_rst_n <=/s/ || (state_next == OFF)//' $(GATE_CONTROL) > $(GATE_UNIT)/reset_while_off/lane_control.v
	@if cmp -s $(GATE_CONTROL) $(GATE_UNIT)/reset_while_off/lane_control.v; \
	then echo "FAIL gate-selftest: no release in OFF found to remove in $(GATE_CONTROL)"; exit 1; fi
	$(call gate_bench,$(GATE_UNIT)/reset_while_off/lane_control.v,$(GATE_UNIT)/reset_while_off)
	@if [ "$$(cat $(GATE_UNIT)/reset_while_off/status)" != 0 ] && grep -q '^FAIL lane_gate_tb$$' $(GATE_UNIT)/reset_while_off/sim.log; \
	then echo "PASS gate-selftest: the bench fails on a lane held in reset while it is off"; \
	else echo "FAIL gate-selftest: no FAIL verdict from the bench on a lane held in reset while off, see $(GATE_UNIT)/reset_while_off/sim.log"; exit 1; fi
