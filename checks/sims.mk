# Own simulations of the netlists: scan shift through every chain, and four states after reset

# Cell models for simulation
# The kit ships Verilog models of its RVT cells only. The LVT cells have the same functions, so each
# model is also given under its LVT name, in a copy in the build folder.
SIM_KIT_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM)/verilog/stdcell/empty.v
SIM_CELLS = $(BUILD)/sim_scan/cells/asap7_cells.v
$(SIM_CELLS): $(SIM_KIT_MODELS)
	@mkdir -p $(dir $@)
	{ sed -n '/^primitive/,/^endprimitive/p' $(PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_*.v; \
	  for model in $^; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model > $@.part; \
	    cat $@.part; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.part; \
	  done; } > $@.new
	rm -f $@.part
	mv $@.new $@

# Netlists and chain reports
dec_tile_NETLIST ?= $(BUILD)/dec_tile/final.v
rx_cluster_NETLIST ?= $(BUILD)/rx_cluster/final.v
dec_tile_CHAINS ?= $(BUILD)/dec_tile/scan_chains.txt
rx_cluster_CHAINS ?= $(BUILD)/rx_cluster/scan_chains.txt
SIM_ENV = SIMULATE='$(SIMULATE)' SIM_CELLS=$(SIM_CELLS) LANES=$(LANES) \
	dec_tile_NETLIST=$(dec_tile_NETLIST) rx_cluster_NETLIST=$(rx_cluster_NETLIST) \
	dec_tile_CHAINS=$(dec_tile_CHAINS) rx_cluster_CHAINS=$(rx_cluster_CHAINS)

.PHONY: scan-shift xcheck sims-selftest
scan-shift: $(SIM_CELLS)
	$(SIM_ENV) bash checks/scan_shift.sh

xcheck: $(SIM_CELLS)
	$(SIM_ENV) bash checks/xcheck.sh

sims-selftest: $(SIM_CELLS)
	$(SIM_ENV) bash checks/selftest_sims.sh
