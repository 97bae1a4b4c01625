# Equivalence of each level's last netlist with its RTL, included by the Makefile after tools.mk

EQUIV := $(BUILD)/equiv
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
comma := ,

# Netlists
# The proof runs in two steps: the RTL against the netlist with its scan chains stitched, then that
# netlist against the routed one, register by register. The clock tree splits the tile's clock gate
# into copies, and a direct proof of the RTL against the routed tile ran out of time at every setting.
dec_tile_STITCHED ?= $(BUILD)/dec_tile/stitched.v
dec_tile_FINAL ?= $(BUILD)/dec_tile/final.v
rx_cluster_STITCHED ?= $(BUILD)/rx_cluster/stitched.v
rx_cluster_FINAL ?= $(BUILD)/rx_cluster/final.v
dec_tile_STAGES ?= $(BUILD)/dec_tile/stages
rx_cluster_STAGES ?= $(BUILD)/rx_cluster/stages

# Scan ports off both sides
# Scan is compared in functional mode only. The chain outputs become wires, and the top holds each
# tile's chain inputs at 0, since stitching rewires them and a box's inputs are compared pin by pin.
EQUIV_COPY_dec_tile = -drop_outputs scan_out
EQUIV_COPY_rx_cluster = -drop_outputs scan_out
EQUIV_TIES_rx_cluster = -tie "dec_tile scan_in 4"

# $(call equiv_job,LEVEL,STEP,TEMPLATE): the job file from its template and the libraries
# The checker refuses paths through a link and inputs in its own folder, and build/ may be a link,
# so each step runs in the real path of its folder with everything it reads copied into in/.
define equiv_job
	$(if $($(1)_MACRO_LIBS),cp $($(1)_MACRO_LIBS) $(EQUIV)/$(1)/$(2)/in/)
	{ cat tools/equiv/$(3).yaml; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS) $(addprefix in/,$(notdir $($(1)_MACRO_LIBS)))))]"; \
	} > $(EQUIV)/$(1)/$(2)/job.yaml
endef

# $(call equiv_run,LEVEL,STEP): only exit 0 passes, since 2 is a search that ran out of budget
define equiv_run
	cd -P $(EQUIV)/$(1)/$(2) && /usr/bin/time -q -o time.txt -f "$(1) $(2) %e s" \
		eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		cat time.txt >> ../../runtimes.txt; grep -h Verdict eqcheck.out; exit $$status
endef

define equiv_level
.PHONY: equiv-$(1) equiv-$(1)-rtl equiv-$(1)-layout
equiv-$(1): equiv-$(1)-rtl equiv-$(1)-layout

# RTL against the stitched netlist, guided by the synthesis stages
equiv-$(1)-rtl: $$($(1)_STITCHED) $(BUILD)/$(1)/synth.v
	rm -rf $(EQUIV)/$(1)/rtl
	mkdir -p $(EQUIV)/$(1)/rtl/in
	test -f $$($(1)_STAGES)/hints.lec || { echo "$$($(1)_STAGES): no synthesis stages"; exit 1; }
	cp -r $$($(1)_STAGES) $(EQUIV)/$(1)/rtl/in/stages
	gatesyn ref --top $($(1)_TOP) $(addprefix -G ,$($(1)_PARAMETERS)) \
		$$(addprefix --lib ,$$(EQUIV_LIBS) $($(1)_MACRO_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
		--remove-port scan_out --findings $(EQUIV)/$(1)/rtl/in/ref.findings \
		-o $(EQUIV)/$(1)/rtl/ref.v $$($(1)_FILES) > $(EQUIV)/$(1)/rtl/ref.log 2>&1
	tclsh tools/equiv/netlist_copy.tcl $(EQUIV)/$(1)/rtl/ref.v $(EQUIV)/$(1)/rtl/in/ref.v $($(1)_TOP) \
		$(EQUIV_TIES_$(1))
	tclsh tools/equiv/netlist_copy.tcl $$($(1)_STITCHED) $(EQUIV)/$(1)/rtl/in/net.v $($(1)_TOP) \
		$(EQUIV_COPY_$(1)) $(EQUIV_TIES_$(1))
	$$(call equiv_job,$(1),rtl,$(1))
	$$(call equiv_run,$(1),rtl)

# Stitched against routed netlist, register by register
equiv-$(1)-layout: $$($(1)_STITCHED) $$($(1)_FINAL)
	rm -rf $(EQUIV)/$(1)/layout
	mkdir -p $(EQUIV)/$(1)/layout/in
	tclsh tools/equiv/netlist_copy.tcl $$($(1)_STITCHED) $(EQUIV)/$(1)/layout/in/stitched.v $($(1)_TOP) \
		$(EQUIV_COPY_$(1))
	tclsh tools/equiv/netlist_copy.tcl $$($(1)_FINAL) $(EQUIV)/$(1)/layout/in/net.v $($(1)_TOP) \
		$(EQUIV_COPY_$(1))
	$$(call equiv_job,$(1),layout,$(1)_layout)
	$$(call equiv_run,$(1),layout)
endef
$(eval $(call equiv_level,dec_tile))
$(eval $(call equiv_level,rx_cluster))

.PHONY: equiv
equiv: equiv-dec_tile equiv-rx_cluster
