# Receive cluster: synthesis and layout by level
# A stage runs again only when the content of its inputs or its settings changes: each stage keeps a
# stamp with the hash of every input, and the stamp's date moves only when that list changes.

LANES ?= 8
BUILD := build
export BUILD
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/equiv.mk
include checks/rules.mk

.PHONY: all synth tile top clean-tile clean-top FORCE
all: tile top
FORCE:

# File lists, from the design descriptions once they exist
design_files = $(shell jq -r '.files[]' designs/$(1).json)
dec_tile_FILES ?= $(if $(wildcard designs/dec_tile.json),$(call design_files,dec_tile),$(wildcard rtl/common/*.v rtl/tile/*.v))
rx_cluster_FILES ?= $(if $(wildcard designs/rx_cluster.json),$(call design_files,rx_cluster),$(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v))

# Levels
dec_tile_TOP = dec_tile
dec_tile_PARAMETERS =
dec_tile_BLACKBOXES =
dec_tile_MACRO_LIBS =
dec_tile_MACRO_LEFS =

# The top sees the tile as a macro, by the views that the tile's layout writes
rx_cluster_TOP = rx_cluster
rx_cluster_PARAMETERS = LANES=$(LANES)
rx_cluster_BLACKBOXES = dec_tile
rx_cluster_MACRO_LIBS = $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(BUILD)/dec_tile/routed/dec_tile_slow.lib
rx_cluster_MACRO_LEFS = $(PLATFORM)/lef/fakeram7_64x256.lef $(BUILD)/dec_tile/routed/dec_tile.lef
rx_cluster_NEEDS = $(BUILD)/dec_tile/routed/dec_tile.lef

# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "settings: $(strip $(3))"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Synthesis
define synthesis_stage
$(BUILD)/$(1)/synth.stamp: FORCE | $$($(1)_NEEDS)
	$$(call stamp,$$@,$$($(1)_FILES) tools/synth.tcl constraints/$(1)/func.sdc $$($(1)_MACRO_LIBS),\
		top=$$($(1)_TOP) $$($(1)_PARAMETERS) boxes=$$($(1)_BLACKBOXES) $$(SYNTH_SETTINGS))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call synthesize,$(1))
endef
$(eval $(call synthesis_stage,dec_tile))
$(eval $(call synthesis_stage,rx_cluster))

synth: $(BUILD)/dec_tile/synth.v $(BUILD)/rx_cluster/synth.v

# Layout stages, each from the database of the one before
# $(call layout_stage,LEVEL,SCRIPT,DATABASE,INPUT,MORE INPUTS)
define layout_stage
$(BUILD)/$(1)/$(3).stamp: FORCE | $(4)
	$$(call stamp,$$@,$(4) flow/common/stage.tcl flow/$(1)/$(2).tcl constraints/$(1)/func.sdc $(5),\
		$$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp
	$$(call layout,$(1),$(2))
endef

TILE := $(BUILD)/dec_tile
$(eval $(call layout_stage,dec_tile,floorplan,floorplan,$(TILE)/synth.v,flow/common/pins.tcl flow/dec_tile/settings.tcl))
$(eval $(call layout_stage,dec_tile,scan,scan,$(TILE)/floorplan.odb,flow/common/scan.tcl))
$(eval $(call layout_stage,dec_tile,power,power,$(TILE)/scan.odb,flow/dec_tile/settings.tcl))
$(eval $(call layout_stage,dec_tile,global,global,$(TILE)/power.odb,flow/dec_tile/settings.tcl))
$(eval $(call layout_stage,dec_tile,place,placed,$(TILE)/global.odb,flow/dec_tile/settings.tcl))
$(TILE)/placed.def: $(TILE)/placed.odb

# Views of the tile for the top, from its latest layout
$(TILE)/views.stamp: FORCE | $(TILE)/placed.odb
	$(call stamp,$@,$(TILE)/placed.odb flow/common/stage.tcl flow/dec_tile/views.tcl constraints/dec_tile/func.sdc,\
		$(LAYOUT_SETTINGS))
$(TILE)/dec_tile.lef: $(TILE)/views.stamp
	$(call layout,dec_tile,views)
	$(call layout,dec_tile,views,TT)
	$(call layout,dec_tile,views,FF)
$(TILE)/dec_tile_slow.lib $(TILE)/dec_tile_typical.lib $(TILE)/dec_tile_fast.lib: $(TILE)/dec_tile.lef

# Picture of the placed tile, drawn by OpenROAD from the DEF
$(TILE)/picture.stamp: FORCE | $(TILE)/placed.odb
	$(call stamp,$@,$(TILE)/placed.def flow/common/picture.tcl)
$(TILE)/placed.png: $(TILE)/picture.stamp
	LEVEL=dec_tile OUT=$(TILE) STAGE=placed MACRO_LEFS="$(dec_tile_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(TILE)/picture.log 2>&1

tile: $(TILE)/placed.odb $(TILE)/placed.png $(TILE)/dec_tile.lef

include flow/dec_tile/rules.mk

# Top level, with the tiles and SRAMs as macros
TOP := $(BUILD)/rx_cluster
$(eval $(call layout_stage,rx_cluster,floorplan,floorplan,$(TOP)/synth.v,flow/common/pins.tcl flow/rx_cluster/settings.tcl flow/rx_cluster/macros.tcl flow/rx_cluster/pins.tcl $(rx_cluster_MACRO_LEFS)))
$(eval $(call layout_stage,rx_cluster,scan,scan,$(TOP)/floorplan.odb,flow/common/scan.tcl))
$(eval $(call layout_stage,rx_cluster,power,power,$(TOP)/scan.odb,flow/rx_cluster/settings.tcl flow/rx_cluster/bumps.tcl))
$(eval $(call layout_stage,rx_cluster,global,global,$(TOP)/power.odb,flow/rx_cluster/settings.tcl flow/rx_cluster/regions.tcl))
$(eval $(call layout_stage,rx_cluster,place,placed,$(TOP)/global.odb,flow/rx_cluster/settings.tcl))
$(TILE)/floorplan.def: $(TILE)/floorplan.odb
$(TOP)/floorplan.def: $(TOP)/floorplan.odb
$(TOP)/power_sources.toml: $(TOP)/power.odb
$(TOP)/placed.def: $(TOP)/placed.odb

$(TOP)/picture.stamp: FORCE | $(TOP)/placed.odb
	$(call stamp,$@,$(TOP)/placed.def flow/common/picture.tcl)
$(TOP)/placed.png: $(TOP)/picture.stamp
	LEVEL=rx_cluster OUT=$(TOP) STAGE=placed MACRO_LEFS="$(rx_cluster_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

top: $(TOP)/placed.odb $(TOP)/placed.png

include flow/rx_cluster/rules.mk

# Pictures for the documents, scaled down by averaging so that placed cells show as grey
doc-pictures: $(TILE)/placed.png $(TOP)/placed.png $(TILE)/final.png $(TOP)/final.png
	mkdir -p doc/pictures
	convert $(TOP)/placed.png -filter Box -resize 1000x -colors 64 doc/pictures/rx_cluster_placed.png
	convert $(TILE)/placed.png -filter Box -resize 300x -colors 64 doc/pictures/dec_tile_placed.png
	convert $(TOP)/final.png -filter Box -resize 1000x -colors 64 doc/pictures/rx_cluster_routed.png
	convert $(TILE)/final.png -filter Box -resize 300x -colors 64 doc/pictures/dec_tile_routed.png

# Checks of the placed levels
.PHONY: doc-pictures floorplan-check floorplan-selftest model-test
floorplan-check: $(TILE)/floorplan.def $(TILE)/placed.def $(TILE)/scan_chains.txt $(TILE)/routed/dec_tile.lef \
		$(TOP)/floorplan.def $(TOP)/placed.def $(TOP)/stitched.odb
	python3 checks/floorplan_targets.py --level dec_tile --def $(TILE)/floorplan.def --placed $(TILE)/placed.def \
	  --chains $(TILE)/scan_chains.txt --settings flow/dec_tile/settings.tcl --targets checks/targets/dec_tile.toml \
	  --pending signoff/pending
	python3 checks/floorplan_targets.py --level rx_cluster --def $(TOP)/floorplan.def --placed $(TOP)/placed.def \
	  --chains $(TOP)/scan_chains.txt --lef $(TILE)/routed/dec_tile.lef --settings flow/rx_cluster/settings.tcl \
	  --targets checks/targets/rx_cluster.toml --pending signoff/pending

floorplan-selftest: $(TILE)/floorplan.def $(TOP)/floorplan.def
	bash checks/selftest_floorplan.sh dec_tile $(TILE)/floorplan.def
	bash checks/selftest_floorplan.sh rx_cluster $(TOP)/floorplan.def

model-test:
	python3 tests/model_selftest.py

include checks/sims.mk
include checks/counters.mk
include checks/front.mk
include checks/gate.mk
include checks/mutants.mk
include checks/views.mk
include checks/clocks.mk

# Sign-off runs
# The configurations name their inputs under build/, so a run with another BUILD would judge the files
# in build/ and not the ones just made. Each run stops at once in that case.
define signoff_guard
	@test "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" || \
	  { echo "signoff/$(1).toml names its inputs under build/, which is not BUILD=$(BUILD)"; exit 1; }
endef

# Function checks, each level in a folder of its own. They read only the sources, but the top's
# configuration includes the supply bumps that its power grid stage writes.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8
.PHONY: function-check function-check-dec_tile function-check-rx_cluster
function-check: function-check-dec_tile function-check-rx_cluster
function-check-dec_tile:
	$(call signoff_guard,dec_tile)
	signoff run signoff/dec_tile.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/dec_tile
function-check-rx_cluster: $(TOP)/power_sources.toml
	$(call signoff_guard,rx_cluster)
	signoff run signoff/rx_cluster.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-ci/rx_cluster

# Constraints and taps of each placed level, ahead of routing
.PHONY: early-check early-check-dec_tile early-check-rx_cluster
early-check: early-check-dec_tile early-check-rx_cluster
early-check-dec_tile: $(TILE)/placed.def
	$(call signoff_guard,dec_tile)
	signoff run signoff/dec_tile.toml --early $(TILE)/placed.def --out $(BUILD)/signoff-ci/dec_tile.early
early-check-rx_cluster: $(TOP)/placed.def
	$(call signoff_guard,rx_cluster)
	signoff run signoff/rx_cluster.toml --early $(TOP)/placed.def --out $(BUILD)/signoff-ci/rx_cluster.early

# Sign-off's checks of a routed level that need no simulation or deck, for use between layouts
LAYOUT_CHECKS ?= macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
.PHONY: layout-check layout-check-tile layout-check-top
layout-check: layout-check-tile layout-check-top
layout-check-tile:
	$(call signoff_guard,dec_tile)
	signoff run signoff/dec_tile.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff-ci/dec_tile.layout
layout-check-top:
	$(call signoff_guard,rx_cluster)
	signoff run signoff/rx_cluster.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff-ci/rx_cluster.layout

# The flow's own report of each routed level, read against the pending list. The level's report stage
# runs once for each mode, and the second session writes the report of both. The reader's self-test
# breaks copies of the top's report.
FLOW_REPORT_MODES = func shift
FLOW_REPORT_CORNERS = SS FF
FLOW_REPORT_SCRIPTS = flow/common/report.tcl flow/common/stage.tcl flow/common/corners.tcl flow/common/hooks.tcl \
	tools/layout_hooks.tcl
define flow_report_stage
$(BUILD)/$(1)/report.stamp: FORCE | $(BUILD)/$(1)/final.odb
	$$(call stamp,$$@,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(FLOW_REPORT_SCRIPTS) \
		$(wildcard flow/$(1)/corners.tcl) flow/$(1)/settings.tcl flow/$(1)/report.tcl \
		$(foreach mode,$(FLOW_REPORT_MODES),flow/$(1)/report_$(mode).tcl constraints/$(1)/$(mode).sdc) \
		$$($(1)_MACRO_LIBS) $$(subst _slow.lib,_fast.lib,$$(filter %_slow.lib,$$($(1)_MACRO_LIBS))),$$(LAYOUT_SETTINGS))
$(BUILD)/$(1)/final_checks.rpt: $(BUILD)/$(1)/report.stamp $(BUILD)/$(1)/final.odb
	@rm -f $$@
	$(foreach mode,$(FLOW_REPORT_MODES),$$(call layout,$(1),report_$(mode))
	)@test -s $$@ || { echo "FAIL $(1): the report stage wrote no $$@"; exit 1; }
endef
$(eval $(call flow_report_stage,dec_tile))
$(eval $(call flow_report_stage,rx_cluster))

.PHONY: flow-report-check flow-report-selftest
flow-report-check: $(TILE)/final_checks.rpt $(TOP)/final_checks.rpt
	python3 checks/flow_report.py --report dec_tile=$(TILE)/final_checks.rpt --report rx_cluster=$(TOP)/final_checks.rpt \
	  --modes "$(FLOW_REPORT_MODES)" --corners "$(FLOW_REPORT_CORNERS)" --pending signoff/pending

flow-report-selftest: $(TOP)/final_checks.rpt
	python3 checks/flow_report.py --selftest $(BUILD)/checks/flow_report --report rx_cluster=$(TOP)/final_checks.rpt \
	  --modes "$(FLOW_REPORT_MODES)" --corners "$(FLOW_REPORT_CORNERS)"

# Continuous integration, in three lanes: the function checks of the tile, those of the top, and the
# flow at full size to GDS (tile-routed and top-routed) followed by the checks of what it builds. The
# top's function checks start once its power grid stage has written the bumps, and take the longest, so
# they come first. Every tool in a lane runs on 8 threads; -O keeps each target's output in one piece.
CI_JOBS ?= 3
CI_GOALS = function-check-rx_cluster function-check-dec_tile model-test counter-test counter-selftest \
	front-test front-selftest gate-test gate-selftest counter-probe counter-probe-selftest \
	tile-routed top-routed \
	early-check-dec_tile early-check-rx_cluster flow-report-check flow-report-selftest \
	floorplan-check floorplan-selftest ci-equiv ci-sims
.PHONY: ci ci-equiv ci-sims
ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(CI_GOALS)

# The equivalence checker works to a wall-clock budget, so its steps run one at a time, each on its
# 8 threads, and never against each other
ci-equiv: $(TILE)/stitched.v $(TILE)/final.v $(TOP)/stitched.v $(TOP)/final.v $(TILE)/synth.v $(TOP)/synth.v
	@status=0; for check in equiv equiv-selftest; do \
	  $(MAKE) --no-print-directory -k -j 1 $$check || status=1; done; exit $$status

# The scan and four-state simulations and their self-test write to the same folders, so they run one
# after the other
ci-sims: $(TILE)/final.v $(TOP)/final.v $(TILE)/synth.v $(TOP)/synth.v
	@status=0; for check in scan-shift xcheck sims-selftest; do \
	  $(MAKE) --no-print-directory -k -j 1 $$check || status=1; done; exit $$status

# Sign-off: both levels rebuilt to GDS, then one whole run of each level at a time, recorded, then our
# own checks. A run passes here with SIGNOFF PASS, or with SIGNOFF OPEN, which it gives only when every
# miss stands in signoff/pending; its output stays beside its reports.
SIGNOFF_OWN_CHECKS = own-checks scan-shift xcheck equiv floorplan-check
.PHONY: signoff signoff-layout signoff-dec_tile signoff-rx_cluster
signoff:
	$(MAKE) --no-print-directory signoff-layout
	@passed=0; failed=0; missed=""; \
	for step in signoff-dec_tile signoff-rx_cluster $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -k $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "make signoff:$${missed:+ missed$$missed,} $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-layout: tile-routed top-routed

# A release run (make signoff RELEASE=1) takes sign-off's release bars, under which nothing may be open
# and the main figures are compared with runs/signoff.csv; sign-off writes that record only in a run
# without them
SIGNOFF_BARS = $(if $(filter 1,$(RELEASE)),--release,--record)

# $(call whole_run,LEVEL)
define whole_run
	$(call signoff_guard,$(1))
	@mkdir -p $(BUILD)/signoff
	{ signoff run signoff/$(1).toml $(SIGNOFF_BARS) --out $(BUILD)/signoff/$(1); echo $$? > $(BUILD)/signoff/$(1).status; } 2>&1 \
	  | tee $(BUILD)/signoff/$(1).log
	@verdict="$$(tail -n 1 $(BUILD)/signoff/$(1).log)"; \
	if [ "$$(cat $(BUILD)/signoff/$(1).status)" != 0 ] || ! echo "$$verdict" | grep -qE '^SIGNOFF (PASS|OPEN) '; then \
	  echo "signoff-$(1): the whole run ends with: $$verdict"; exit 1; fi
endef
signoff-dec_tile signoff-rx_cluster: signoff-%:
	$(call whole_run,$*)

# Hand-off views of both levels: GDS, LEF, netlist, and Liberty and SPEF of each corner, SDC of each
# mode. The kit has one set of extraction rules, so each corner's SPEF is the flow's one extraction. The
# tile's LEF and Liberty are the views that the top was built with. Each timing model and each mode's
# constraints come from a timer session of their own, and the top's abstract loses the obstructions
# that only repeat its pin shapes, as the tile's does.
VIEWS := $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/rx_cluster/views.tcl flow/common/stage.tcl
TOP_VIEW_LIBS = $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(TILE)/routed/dec_tile_$(1).lib

# $(call view_session,LEVEL,CORNER,MODE,MACRO LIBS)
define view_session
	@mkdir -p $(VIEWS)/$(1)
	LEVEL=$(1) OUT=$(BUILD)/$(1) VIEWS=$(VIEWS)/$(1) DATABASE=$(BUILD)/$(1)/final.odb \
	PARASITICS=$(BUILD)/$(1)/final.spef CORNER=$(2) MODE=$(3) MACRO_LIBS="$(4)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
	$(LAYOUT_TIMING) flow/rx_cluster/views.tcl > $(BUILD)/$(1)/handoff_$(2)$(if $(3),_$(3)).log 2>&1
endef

# $(call view_copy,VIEW,SOURCE)
define view_copy
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# $(call view_constraints,LEVEL,MODE,MACRO LIBS)
define view_constraints
$(VIEWS)/$(1)/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1)/$(2).sdc \
	$(VIEW_SCRIPTS) $(3)
	$$(call view_session,$(1),SS,$(2),$(3))
endef

# $(call view_model,LEVEL,VIEW,CORNER,MACRO LIBS[,ABSTRACT])
define view_model
$(VIEWS)/$(1)/$(1)_$(2).lib $(5) &: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1)/func.sdc \
	$(VIEW_SCRIPTS) $(4)
	$$(call view_session,$(1),$(3),,$(4))
	$(if $(5),python3 flow/common/lef_pin_obstructions.py $(5) > $(BUILD)/$(1)/handoff_lef_pin_obstructions.log)
endef

$(eval $(call view_copy,$(VIEWS)/dec_tile/dec_tile.gds,$(TILE)/final.gds))
$(eval $(call view_copy,$(VIEWS)/dec_tile/dec_tile.lef,$(TILE)/routed/dec_tile.lef))
$(eval $(call view_copy,$(VIEWS)/dec_tile/dec_tile.v,$(TILE)/final.v))
$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_copy,$(VIEWS)/dec_tile/dec_tile_$(corner).lib,$(TILE)/routed/dec_tile_$(corner).lib))\
	$(eval $(call view_copy,$(VIEWS)/dec_tile/dec_tile_$(corner).spef,$(TILE)/final.spef)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,dec_tile,$(mode),)))

$(eval $(call view_copy,$(VIEWS)/rx_cluster/rx_cluster.gds,$(TOP)/final.gds))
$(eval $(call view_copy,$(VIEWS)/rx_cluster/rx_cluster.v,$(TOP)/final.v))
$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_copy,$(VIEWS)/rx_cluster/rx_cluster_$(corner).spef,$(TOP)/final.spef)))
$(eval $(call view_model,rx_cluster,slow,SS,$(call TOP_VIEW_LIBS,slow),$(VIEWS)/rx_cluster/rx_cluster.lef))
$(eval $(call view_model,rx_cluster,typical,TT,$(call TOP_VIEW_LIBS,typical)))
$(eval $(call view_model,rx_cluster,fast,FF,$(call TOP_VIEW_LIBS,fast)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,rx_cluster,$(mode),$(call TOP_VIEW_LIBS,slow))))

# view_files LEVEL: every view of the level
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# The tile's stage slack table at SS comes from our own stage check on the routed database, in a
# session of its own, and goes into the views only when every stage passes.
$(VIEWS)/dec_tile/dec_tile_stage_slack.rpt: $(TILE)/final.odb $(TILE)/final.spef constraints/dec_tile/func.sdc \
		checks/targets/dec_tile.toml checks/stage_slack.tcl
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory stage-slack-check OWN_STAGE=final STAGE_SLACK_REPORT=$@.new \
	  > $(TILE)/handoff_stage_slack.log 2>&1 || \
	  { grep -E '^(FAIL|OPEN)' $(TILE)/handoff_stage_slack.log; echo "FAIL views: stage slack, log in $(TILE)/handoff_stage_slack.log"; exit 1; }
	@mv $@.new $@
	@grep -E 'passed, ' $(TILE)/handoff_stage_slack.log | sed 's/^/stage slack: /'

# The top bench's latency over every run of the last whole sign-off run, and the manifest, are written
# on every call, since the logs and the views may change under them
LATENCY_LOGS = $(BUILD)/signoff/rx_cluster/bench/run.*.log
VIEW_REPORTS = $(VIEWS)/dec_tile/dec_tile_stage_slack.rpt

.PHONY: views
views: $(call view_files,dec_tile) $(call view_files,rx_cluster) $(VIEW_REPORTS)
	@for view in $^; do test -s $$view || { echo "FAIL views: $$view is missing or empty"; exit 1; }; done
	@if grep -nE '^[[:space:]]*source[[:space:]]' $(filter %.sdc,$^); then \
	  echo "FAIL views: the lines above source a file"; exit 1; fi
	@status=0; \
	python3 checks/latency.py --logs '$(LATENCY_LOGS)' --report $(VIEWS)/rx_cluster/rx_cluster_latency.rpt \
	  --targets checks/targets/own.toml --pending $(OWN_PENDING) || status=1; \
	python3 flow/common/views_manifest.py --views $(VIEWS) --out $(VIEWS)/MANIFEST \
	  --level dec_tile=$(BUILD)/signoff/dec_tile/report.json --level rx_cluster=$(BUILD)/signoff/rx_cluster/report.json \
	  --expect rx_cluster/rx_cluster_latency.rpt || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL views: the latency report or the manifest, see above"; exit 1; fi
	@echo "PASS views: $(words $^) files and the latency report in $(VIEWS), and no SDC sources a file"

clean-tile:
	rm -rf $(TILE)/*
clean-top:
	rm -rf $(BUILD)/rx_cluster/*
