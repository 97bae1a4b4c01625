# Receive cluster: synthesis and layout by level
# A stage runs again only when the content of its inputs or its settings changes: each stage keeps a
# stamp with the hash of every input, and the stamp's date moves only when that list changes.

LANES ?= 8
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/equiv.mk
include checks/rules.mk

.PHONY: all synth tile top early-tile clean-tile clean-top FORCE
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
doc-pictures: $(TILE)/placed.png $(TOP)/placed.png
	mkdir -p doc/pictures
	convert $(TOP)/placed.png -filter Box -resize 1000x -colors 64 doc/pictures/rx_cluster_placed.png
	convert $(TILE)/placed.png -filter Box -resize 300x -colors 64 doc/pictures/dec_tile_placed.png

# Checks of the placed levels
.PHONY: doc-pictures early-top floorplan-check floorplan-selftest model-test bench-check early-check layout-check layout-check-tile layout-check-top ci
early-top: $(TOP)/placed.def
	signoff run signoff/rx_cluster.toml --early $(TOP)/placed.def

floorplan-check: $(TILE)/floorplan.def $(TILE)/placed.def $(TOP)/floorplan.def $(TOP)/placed.def $(TILE)/routed/dec_tile.lef
	python3 checks/floorplan_targets.py --level dec_tile --def $(TILE)/floorplan.def --placed $(TILE)/placed.def \
	  --settings flow/dec_tile/settings.tcl --targets checks/targets/dec_tile.toml --pending signoff/pending
	python3 checks/floorplan_targets.py --level rx_cluster --def $(TOP)/floorplan.def --placed $(TOP)/placed.def \
	  --settings flow/rx_cluster/settings.tcl --targets checks/targets/rx_cluster.toml --pending signoff/pending

floorplan-selftest: $(TILE)/floorplan.def $(TOP)/floorplan.def
	bash checks/selftest_floorplan.sh dec_tile
	bash checks/selftest_floorplan.sh rx_cluster

model-test:
	python3 tests/model_selftest.py

include checks/sims.mk

# Continuous integration: the model, both levels at full size through detailed routing and GDS, the
# proof of each routed netlist against its RTL, our own floorplan, scan and four-state checks, then
# sign-off's function checks and its layout and timing checks of the routed levels side by side
CI_LAYOUT = $(TILE)/final.gds $(TILE)/routed/dec_tile.lef $(TOP)/final.gds
ci: model-test
	$(MAKE) $(CI_LAYOUT)
	$(MAKE) equiv equiv-selftest
	$(MAKE) floorplan-check floorplan-selftest scan-shift xcheck sims-selftest
	$(MAKE) -j 4 bench-check layout-check-tile layout-check-top-routing layout-check-top-timing

# Sign-off's function checks, each level in a folder of its own
CHECKS ?= lock,design,bench,mutants
bench-check:
	signoff run signoff/dec_tile.toml -j 12 --only $(CHECKS) --out $(BUILD)/signoff-ci/dec_tile
	signoff run signoff/rx_cluster.toml -j 12 --only $(CHECKS) --out $(BUILD)/signoff-ci/rx_cluster

# Sign-off's checks of the routed levels that need no simulation or deck: unconstrained endpoints,
# constraints that match nothing, macros, supplies, routing and slack, each level in a folder of its own
LAYOUT_CHECKS ?= macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
layout-check: layout-check-tile layout-check-top
layout-check-tile:
	signoff run signoff/dec_tile.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff-ci/dec_tile.layout
layout-check-top:
	signoff run signoff/rx_cluster.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff-ci/rx_cluster.layout

# The top's routing and its timing checks each take most of an hour and share nothing, so CI runs them
# side by side as two sign-off runs, each in a folder of its own
TOP_ROUTING_CHECKS ?= macros,grid,routing
TOP_TIMING_CHECKS ?= corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
.PHONY: layout-check-top-routing layout-check-top-timing
layout-check-top-routing:
	signoff run signoff/rx_cluster.toml --only $(TOP_ROUTING_CHECKS) --out $(BUILD)/signoff-ci/rx_cluster.routing
layout-check-top-timing:
	signoff run signoff/rx_cluster.toml --only $(TOP_TIMING_CHECKS) --out $(BUILD)/signoff-ci/rx_cluster.timing

early-check: $(TILE)/placed.def $(TOP)/placed.def
	signoff run signoff/dec_tile.toml --early $(TILE)/placed.def --out $(BUILD)/signoff-ci/dec_tile.early
	signoff run signoff/rx_cluster.toml --early $(TOP)/placed.def --out $(BUILD)/signoff-ci/rx_cluster.early

# Constraints and taps of the placed tile, ahead of routing
early-tile: $(TILE)/placed.def
	signoff run signoff/dec_tile.toml --early $(TILE)/placed.def

clean-tile:
	rm -rf $(TILE)/*
clean-top:
	rm -rf $(BUILD)/rx_cluster/*
