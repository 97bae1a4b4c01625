# Clock figures of both routed levels at every corner, from the final database and SPEF, and their check
# against the levels' timing models. The targets name no layout file as a prerequisite, so that they
# never start a layout stage: a missing input fails the session.
CLOCK_CORNERS = SS TT FF
CLOCKS := $(BUILD)/clocks
CLOCK_TILE_MODEL = $(BUILD)/dec_tile/routed/dec_tile_VIEW.lib
CLOCK_TOP_MODEL = $(BUILD)/views/rx_cluster/rx_cluster_VIEW.lib
clock_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# The top sees each tile through the tile's model of the same corner; the SRAM has a typical view only
dec_tile_CLOCK_LIBS =
rx_cluster_CLOCK_LIBS = $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(subst VIEW,$(call clock_view,$(1)),$(CLOCK_TILE_MODEL))
CLOCK_TOP_BLOCKS = --block dec_tile=$(CLOCK_TILE_MODEL)

# $(call clock_session,LEVEL,CORNER,STEP)
define clock_session
	rm -f $(CLOCKS)/$(1)_$(2)_$(3).csv
	LEVEL=$(1) OUT=$(CLOCKS) CORNER=$(2) MACRO_LIBS="$(call $(1)_CLOCK_LIBS,$(2))" \
	DATABASE=$(BUILD)/$(1)/final.odb PARASITICS=$(BUILD)/$(1)/final.spef STEP=$(3) \
	TABLE=$(CLOCKS)/$(1)_$(2)_$(3).csv PORTS=$(CLOCKS)/$(1)_$(2)_port.csv \
	/usr/bin/time -a -o $(CLOCKS)/runtimes.txt -f "$(1) $(2) $(3) %e s %M kB" \
	$(LAYOUT_TIMING) checks/clock_figures.tcl > $(CLOCKS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { echo "FAIL clock-figures: the $(3) session of $(1) at $(2) failed, see $(CLOCKS)/$(1)_$(2)_$(3).log"; exit 1; }
endef

# Both sessions of one level at one corner
# $(call clock_target,LEVEL,CORNER)
define clock_target
.PHONY: clock-session-$(1)-$(2)
clock-session-$(1)-$(2): clock-inputs
	$$(call clock_session,$(1),$(2),port)
	$$(call clock_session,$(1),$(2),figures)
endef
$(foreach level,dec_tile rx_cluster,$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_target,$(level),$(corner)))))

.PHONY: clock-figures clock-inputs clock-sessions clock-check clock-selftest clock-flat
clock-inputs:
	@mkdir -p $(CLOCKS)
	@for file in $(foreach level,dec_tile rx_cluster,$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef) \
	  $(foreach corner,$(CLOCK_CORNERS),$(call rx_cluster_CLOCK_LIBS,$(corner))); do \
	  test -s $$file || { echo "FAIL clock-figures: $$file is missing"; exit 1; }; done

# One session at a time, since the top's take over a gigabyte each
.NOTPARALLEL: clock-sessions
clock-sessions: $(foreach level,dec_tile rx_cluster,$(foreach corner,$(CLOCK_CORNERS),clock-session-$(level)-$(corner)))

clock-figures: clock-sessions
	python3 checks/clock_figures.py table --level dec_tile --folder $(CLOCKS) --corners "$(CLOCK_CORNERS)"
	python3 checks/clock_figures.py table --level rx_cluster --folder $(CLOCKS) --corners "$(CLOCK_CORNERS)" \
	  $(CLOCK_TOP_BLOCKS)

# The figures of the last clock-figures run against the tile's routed models and the top's hand-off models
clock-check:
	@status=0; \
	python3 checks/clock_figures.py check --level dec_tile --folder $(CLOCKS) --corners "$(CLOCK_CORNERS)" \
	  --model $(CLOCK_TILE_MODEL) || status=1; \
	python3 checks/clock_figures.py check --level rx_cluster --folder $(CLOCKS) --corners "$(CLOCK_CORNERS)" \
	  $(CLOCK_TOP_BLOCKS) --model $(CLOCK_TOP_MODEL) || status=1; \
	exit $$status

# Broken copies of each level's slow model: a clock pin capacitance 20% high, a clock tree path 5 ps long
# and a setup arc 30 ps late at one clock transition. The top's flat comparison is also given the tile's
# fast model at SS, which needs the SS flat figures of clock-flat.
clock-selftest:
	@status=0; \
	python3 checks/clock_figures.py selftest --level dec_tile --folder $(CLOCKS) --model $(CLOCK_TILE_MODEL) \
	  --work $(CLOCKS)/selftest || status=1; \
	python3 checks/clock_figures.py selftest --level rx_cluster --folder $(CLOCKS) $(CLOCK_TOP_BLOCKS) \
	  --model $(CLOCK_TOP_MODEL) --work $(CLOCKS)/selftest || status=1; \
	exit $$status

# The top's figures through the tile's model against flat timing of each corner, in which every tile is timed
# in its own netlist and parasitics. Each session takes minutes and about 10 GB, so they run one at a time
# after clock-figures.
clock-flat:
	@for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCKS)/rx_cluster_$${corner}_flat.csv; \
	  LEVEL=rx_cluster OUT=$(CLOCKS) CORNER=$$corner MACRO_LIBS="$(PLATFORM)/lib/NLDM/fakeram7_64x256.lib" \
	  NETLIST=$(BUILD)/rx_cluster/final.v PARASITICS=$(BUILD)/rx_cluster/final.spef BLOCK=dec_tile \
	  BLOCK_NETLIST=$(BUILD)/dec_tile/final.v BLOCK_PARASITICS=$(BUILD)/dec_tile/final.spef STEP=flat \
	  TABLE=$(CLOCKS)/rx_cluster_$${corner}_flat.csv PORTS=$(CLOCKS)/rx_cluster_$${corner}_port.csv \
	  /usr/bin/time -a -o $(CLOCKS)/runtimes.txt -f "rx_cluster $$corner flat %e s %M kB" \
	  $(FLAT_TIMING) checks/clock_figures.tcl > $(CLOCKS)/rx_cluster_$${corner}_flat.log 2>&1 \
	    || { echo "FAIL clock-flat: the flat session at $$corner failed, see $(CLOCKS)/rx_cluster_$${corner}_flat.log"; exit 1; }; \
	done
	python3 checks/clock_figures.py flat --level rx_cluster --folder $(CLOCKS) --corners "$(CLOCK_CORNERS)" \
	  $(CLOCK_TOP_BLOCKS)
