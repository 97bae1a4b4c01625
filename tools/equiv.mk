# Equivalence of each level's last netlist with its RTL, included by the Makefile after tools.mk

EQUIV := $(BUILD)/equiv
EQUIV_THREADS ?= 8
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
comma := ,

# Netlists
# The proof runs in two steps: the RTL against the netlist with its scan chains stitched, then that
# netlist against the routed one, register by register. The clock tree splits the tile's clock gate
# into copies, and a direct proof of the RTL against the routed tile ran out of time at every setting.
dec_tile_STITCHED ?= $(BUILD)/dec_tile/stitched.v
dec_tile_FINAL ?= $(BUILD)/dec_tile/final.v
dec_tile_STAGES ?= $(BUILD)/dec_tile/stages
rx_cluster_STITCHED ?= $(BUILD)/rx_cluster/stitched.v
rx_cluster_FINAL ?= $(BUILD)/rx_cluster/final.v
rx_cluster_STAGES ?= $(BUILD)/rx_cluster/stages

# Scan is compared in functional mode only, so the chain outputs become plain wires on both sides.
# The tiles' chain inputs stay, since the top's chains start at them as the RTL wires them.
EQUIV_COPY = -drop_outputs scan_out

# $(call equiv_job,LEVEL,FOLDER,TEMPLATE): the job file from its template and the libraries
# The checker refuses paths through a link and inputs in its own folder, and build/ may be a link,
# so each step runs in the real path of its folder with everything it reads copied into in/.
define equiv_job
	$(if $($(1)_MACRO_LIBS),cp $($(1)_MACRO_LIBS) $(2)/in/)
	{ cat tools/equiv/$(3).yaml; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS) $(addprefix in/,$(notdir $($(1)_MACRO_LIBS)))))]"; \
	} > $(2)/job.yaml
endef

# $(call equiv_rtl,LEVEL,FOLDER,NETLIST): the reference and the stitched netlist, with the stages as hints
define equiv_rtl
	rm -rf $(2)
	mkdir -p $(2)/in
	test -f $($(1)_STAGES)/hints.lec || { echo "$($(1)_STAGES): no synthesis stages"; exit 1; }
	cp -r $($(1)_STAGES) $(2)/in/stages
	gatesyn ref --threads $(EQUIV_THREADS) --top $($(1)_TOP) $(addprefix -G ,$($(1)_PARAMETERS)) \
		$(addprefix --lib ,$(EQUIV_LIBS) $($(1)_MACRO_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
		--remove-port scan_out --findings $(2)/ref.findings \
		-o $(2)/in/ref.v $($(1)_FILES) > $(2)/ref.log 2>&1
	tclsh tools/equiv/netlist_copy.tcl $(3) $(2)/in/net.v $($(1)_TOP) $(EQUIV_COPY)
	$(call equiv_job,$(1),$(2),$(1))
endef

# $(call equiv_layout,LEVEL,FOLDER,NETLIST): the stitched and the routed netlist
define equiv_layout
	rm -rf $(2)
	mkdir -p $(2)/in
	tclsh tools/equiv/netlist_copy.tcl $($(1)_STITCHED) $(2)/in/stitched.v $($(1)_TOP) $(EQUIV_COPY)
	tclsh tools/equiv/netlist_copy.tcl $(3) $(2)/in/net.v $($(1)_TOP) $(EQUIV_COPY)
	$(call equiv_job,$(1),$(2),$(1)_layout)
endef

# $(call equiv_run,FOLDER,NAME): the checker's exit status goes to status.txt
define equiv_run
	cd -P $(1) && /usr/bin/time -q -o time.txt -f "$(2) %e s" \
		eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status.txt; \
		cat time.txt >> $(abspath $(EQUIV))/runtimes.txt; grep -h Verdict eqcheck.out || tail -5 eqcheck.out
endef

# $(call equiv_break,LEVEL,CASE): both steps on the netlists broken at CASE (port or deep)
define equiv_break
	mkdir -p $(EQUIV)/selftest/$(2)
	tclsh tools/equiv/break_gate.tcl $($(1)_STITCHED) $(EQUIV)/selftest/$(2)/$(1)_stitched.v $(2) -skip scan_out
	tclsh tools/equiv/break_gate.tcl $($(1)_FINAL) $(EQUIV)/selftest/$(2)/$(1)_final.v $(2) -skip scan_out
	$(call equiv_rtl,$(1),$(EQUIV)/selftest/$(2)/$(1)/rtl,$(EQUIV)/selftest/$(2)/$(1)_stitched.v)
	$(call equiv_run,$(EQUIV)/selftest/$(2)/$(1)/rtl,$(1) rtl selftest $(2))
	$(call equiv_layout,$(1),$(EQUIV)/selftest/$(2)/$(1)/layout,$(EQUIV)/selftest/$(2)/$(1)_final.v)
	$(call equiv_run,$(EQUIV)/selftest/$(2)/$(1)/layout,$(1) layout selftest $(2))
endef

# $(call equiv_judge,LEVEL,CASE): one line per step into selftest/results.txt; only exit 1 is a catch
define equiv_judge
	@failed=0; for step in rtl layout; do \
	  status=$$(cat $(EQUIV)/selftest/$(2)/$(1)/$$step/status.txt 2>/dev/null); \
	  case "$$status" in \
	    1) line="PASS" ;; \
	    2) line="MISS, no verdict within the budget"; failed=1 ;; \
	    0) line="FAIL, the broken netlist passed"; failed=1 ;; \
	    *) line="FAIL, the job broke (exit $$status)"; failed=1 ;; \
	  esac; \
	  echo "$(1) $$step selftest $(2): $$line" | tee -a $(EQUIV)/selftest/results.txt; \
	done; exit $$failed
endef

define equiv_level
.PHONY: equiv-$(1) equiv-$(1)-rtl equiv-$(1)-layout equiv-selftest-$(1) equiv-selftest-deep-$(1)
equiv-$(1): equiv-$(1)-rtl equiv-$(1)-layout

# Only exit 0 passes: 1 is a difference, and 2 is a search that ran out of budget

# RTL against the stitched netlist
equiv-$(1)-rtl: $$($(1)_STITCHED) $(BUILD)/$(1)/synth.v
	$$(call equiv_rtl,$(1),$(EQUIV)/$(1)/rtl,$$($(1)_STITCHED))
	$$(call equiv_run,$(EQUIV)/$(1)/rtl,$(1) rtl)
	test "$$$$(cat $(EQUIV)/$(1)/rtl/status.txt)" = 0

# Stitched against routed netlist
equiv-$(1)-layout: $$($(1)_STITCHED) $$($(1)_FINAL)
	$$(call equiv_layout,$(1),$(EQUIV)/$(1)/layout,$$($(1)_FINAL))
	$$(call equiv_run,$(EQUIV)/$(1)/layout,$(1) layout)
	test "$$$$(cat $(EQUIV)/$(1)/layout/status.txt)" = 0

# Self-test, two cases on each level. In the port case the buffer that drives the first output port
# becomes an inverter, and each step must end with the difference found (exit 1). The deep case makes
# the first AND of the netlist an OR. The RTL steps of both levels and the tile's routed step end there
# with no verdict within their budgets (exit 2) since the root search came in, which is recorded as a
# miss, so that case stays out of CI. The tile's routed step compares with registers free (mode
# settled), since the paired mode stopped at the 118 copies of the tile's clock gate with no verdict.
equiv-selftest-$(1): $$($(1)_STITCHED) $$($(1)_FINAL) $(BUILD)/$(1)/synth.v
	$$(call equiv_break,$(1),port)
	$$(call equiv_judge,$(1),port)

equiv-selftest-deep-$(1): $$($(1)_STITCHED) $$($(1)_FINAL) $(BUILD)/$(1)/synth.v
	$$(call equiv_break,$(1),deep)
	$$(call equiv_judge,$(1),deep)
endef
$(eval $(call equiv_level,dec_tile))
$(eval $(call equiv_level,rx_cluster))

.PHONY: equiv equiv-selftest equiv-selftest-deep
equiv: equiv-dec_tile equiv-rx_cluster
equiv-selftest: equiv-selftest-dec_tile equiv-selftest-rx_cluster
equiv-selftest-deep: equiv-selftest-deep-dec_tile equiv-selftest-deep-rx_cluster

# Mutant proofs
# Each surviving mutant of the top's mutant check is proved against the RTL that it changes, from a
# reset of eight cycles (the shortest lane reset). The mutant's netlist is the candidate, so exit 0
# means that no output can tell them apart. Where the module alone shows the difference, a wrapper
# in tests/mutants gives it the inputs that its neighbours can give, and the module's own run stays
# listed with its expected difference.
MUTANTS = $(BUILD)/mutants
MUTANT_LIBS = $(EQUIV_LIBS) $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib
lane_back_UNIT = rtl/top/lane_back.v rtl/top/codeword_buffer.v rtl/top/cw_ram.v rtl/top/deframer.v
root_search_UNIT = rtl/tile/root_search.v rtl/tile/gf_const_mul.v rtl/tile/root_group.v

# $(call mutant_proof,NAME,TOP,PATCH,FILES,EXIT): the original FILES against their patched copy
define mutant_proof
.PHONY: mutant-$(1)
mutant-$(1):
	rm -rf $(MUTANTS)/$(1)
	mkdir -p $(MUTANTS)/$(1)/in $(MUTANTS)/$(1)/copy $(EQUIV)
	cp --parents $(4) $(MUTANTS)/$(1)/copy/
	patch -s -p1 -d $(MUTANTS)/$(1)/copy < $(3)
	gatesyn ref --threads $(EQUIV_THREADS) --top $(2) $(addprefix --lib ,$(MUTANT_LIBS)) \
		--findings $(MUTANTS)/$(1)/ref.findings -o $(MUTANTS)/$(1)/in/ref.v $(4) > $(MUTANTS)/$(1)/ref.log 2>&1
	cd -P $(MUTANTS)/$(1) && TOP=$(2) FILES="$(addprefix copy/,$(4))" THREADS=$(EQUIV_THREADS) \
		gatesyn $(CURDIR)/tools/equiv/mutant_synth.tcl > synth.log 2>&1
	{ cat tools/equiv/mutant.yaml; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "liberty_files: [$$(subst $$() ,$$(comma) ,$(strip $(MUTANT_LIBS)))]"; \
	} > $(MUTANTS)/$(1)/job.yaml
	$$(call equiv_run,$(MUTANTS)/$(1),mutant $(1))
	@status=$$$$(cat $(MUTANTS)/$(1)/status.txt); \
	case "$$$$status" in \
	  0) verdict="no difference" ;; \
	  1) verdict="difference found" ;; \
	  2) verdict="no verdict within the budget" ;; \
	  *) verdict="the job broke (exit $$$$status)" ;; \
	esac; \
	if [ "$$$$status" = $(5) ]; then result=PASS; elif [ "$$$$status" = 2 ]; then result=MISS; else result=FAIL; fi; \
	echo "$$$$result mutant-$(1): $$$$verdict, exit $$$$status where $(5) is expected" | tee -a $(MUTANTS)/results.txt; \
	test $$$$result = PASS
endef

# Mutant 6: the lock alone shows it at beat_valid in the first cycle of a later lane reset
$(eval $(call mutant_proof,6-module,lane_lock,tests/mutants/mutant6.patch,rtl/top/lane_lock.v,1))
$(eval $(call mutant_proof,6,lane_lock_seen,tests/mutants/mutant6.patch,tests/mutants/lane_lock_seen.v rtl/top/lane_lock.v,0))

# Mutant 13: the back end alone
$(eval $(call mutant_proof,13,lane_back,tests/mutants/mutant13.patch,$(lane_back_UNIT),0))

# Mutant 92: the search alone shows it at result_early when the locator changes after a load
$(eval $(call mutant_proof,92-module,root_search,tests/mutants/mutant92.patch,$(root_search_UNIT),1))
$(eval $(call mutant_proof,92,root_search_seen,tests/mutants/mutant92.patch,tests/mutants/root_search_seen.v $(root_search_UNIT),0))

# Mutant 109: the back end alone shows it when beat_locked rises inside a codeword
$(eval $(call mutant_proof,109-module,lane_back,tests/mutants/mutant109.patch,$(lane_back_UNIT),1))
$(eval $(call mutant_proof,109,lane_lock_back,tests/mutants/mutant109.patch,tests/mutants/lane_lock_back.v rtl/top/lane_lock.v $(lane_back_UNIT),0))

# Self-test: a change that the top bench catches must not pass
$(eval $(call mutant_proof,selftest,codeword_buffer,tests/mutants/mutant0.patch,rtl/top/codeword_buffer.v,1))

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: mutant-6-module mutant-6 mutant-13 mutant-92-module mutant-92 mutant-109-module mutant-109
mutant-proofs-selftest: mutant-selftest
