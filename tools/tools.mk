# Command lines of the synthesis and layout tools; the Makefile names only these variables and macros

THREADS ?= 8
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Synthesis settings, which the stamps hold
SYNTH_VT = LVT RVT
SYNTH_EFFORT = high
SYNTH_SETTINGS = vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) $(SYNTH_VERSION)
LAYOUT_SETTINGS = $(LAYOUT_VERSION)

# $(call synthesize,LEVEL): netlist, reports and log in the level's build folder
define synthesize
	LEVEL=$(1) OUT=$(BUILD)/$(1) TOP=$($(1)_TOP) FILES="$($(1)_FILES)" PARAMETERS="$($(1)_PARAMETERS)" \
	BLACKBOXES="$($(1)_BLACKBOXES)" MACRO_LIBS="$($(1)_MACRO_LIBS)" SDC=constraints/$(1)/func.sdc \
	SYNTH_VT="$(SYNTH_VT)" EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	/usr/bin/time -a -o $(BUILD)/$(1)/runtimes.txt -f "synth %e s" \
	gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1
endef

# $(call layout,LEVEL,SCRIPT[,CORNER]): one layout stage, from the project's root, at the slow corner
# unless another is named
define layout
	LEVEL=$(1) OUT=$(BUILD)/$(1) MACRO_LIBS="$($(1)_MACRO_LIBS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" CORNER=$(3) \
	/usr/bin/time -a -o $(BUILD)/$(1)/runtimes.txt -f "$(2)$(if $(3), $(3)) %e s" \
	laypnr -exit -no_splash -threads $(THREADS) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)$(if $(3),_$(3)).log 2>&1
endef

# Both tools answer with their versions
.PHONY: tools-check
tools-check:
	@gatesyn --version && laypnr --version

# Simulator, for the scan shift and four-state runs of the netlists: four states with every register
# and memory from X, and the cell models' timing paths and checks off. $(SIMULATE) runs the file list
# $LIST with the bench top $TOP, both set by the caller, and takes plusargs after it.
SIM_THREADS ?= 4
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIMULATE = poppy sim --threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps --seed 1 -f "$$LIST" --top "$$TOP"

# Timer sessions of our own checks. The stage slack report reads the tile's database, which only the
# layout tool reads. The flat timing reads netlists and SPEF in the static timer, because the layout
# tool's read_spef -path finds no tile instance whose name holds brackets (lane[0].u_tile).
LAYOUT_TIMING = laypnr -exit -no_splash -threads $(THREADS)
FLAT_TIMING = sta -no_init -exit -threads 4
