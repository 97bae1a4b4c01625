# Our own checks of the targets that sign-off does not measure. They judge the final layouts;
# OWN_STAGE=placed runs those that can on the placed ones, where a check that needs the final files fails.
OWN_STAGE ?= final
OWN_TILE := $(BUILD)/dec_tile
OWN_TOP := $(BUILD)/rx_cluster
OWN_PENDING := signoff/pending
OWN_NETLIST = $(if $(filter final,$(OWN_STAGE)),$(1)/final.v,$(1)/$(OWN_STAGE).def)

OWN_CHECKS = slvt-check pass-through-check stage-slack-check ir-sum-check flat-timing-check
.PHONY: own-checks own-selftest $(OWN_CHECKS)

own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

slvt-check:
	python3 checks/slvt_share.py --level dec_tile=$(call OWN_NETLIST,$(OWN_TILE)) \
	  --level rx_cluster=$(call OWN_NETLIST,$(OWN_TOP)) --top rx_cluster \
	  --targets checks/targets/own.toml --pending $(OWN_PENDING)

pass-through-check:
	python3 checks/pass_through.py --netlist $(call OWN_NETLIST,$(OWN_TOP)) --top rx_cluster \
	  --targets checks/targets/own.toml --pending $(OWN_PENDING)

# The table goes beside the tile's layout, for the stage report, unless the views ask for it
STAGE_SLACK_REPORT ?= $(OWN_TILE)/stage_slack_$(OWN_STAGE).rpt
stage-slack-check:
	LEVEL=dec_tile DATABASE=$(OWN_TILE)/$(OWN_STAGE).odb \
	PARASITICS=$(if $(filter final,$(OWN_STAGE)),$(OWN_TILE)/final.spef,placement) \
	SDC=constraints/dec_tile/func.sdc TARGETS=checks/targets/dec_tile.toml \
	REPORT=$(STAGE_SLACK_REPORT) PENDING=$(OWN_PENDING) \
	$(LAYOUT_TIMING) checks/stage_slack.tcl

ir-sum-check:
	python3 checks/ir_sum.py --report dec_tile=$(BUILD)/signoff/dec_tile/report.json \
	  --report rx_cluster=$(BUILD)/signoff/rx_cluster/report.json \
	  --targets checks/targets/own.toml --pending $(OWN_PENDING)

# One session per mode, with the top's hand-off constraints of that mode; the tool's log stays beside
# the other checks' files
flat-timing-check: $(BUILD)/views/rx_cluster/rx_cluster_func.sdc $(BUILD)/views/rx_cluster/rx_cluster_shift.sdc
	@mkdir -p $(BUILD)/checks; status=0; for mode in func shift; do \
	  TOP=rx_cluster TILE=dec_tile TOP_NETLIST=$(OWN_TOP)/final.v TILE_NETLIST=$(OWN_TILE)/final.v \
	  TOP_PARASITICS=$(OWN_TOP)/final.spef TILE_PARASITICS=$(OWN_TILE)/final.spef \
	  CONSTRAINTS=$(BUILD)/views/rx_cluster/rx_cluster_%s.sdc MODE=$$mode PENDING=$(OWN_PENDING) \
	  $(FLAT_TIMING) checks/flat_timing.tcl > $(BUILD)/checks/flat_timing_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|OPEN|Error)|passed, ' $(BUILD)/checks/flat_timing_$$mode.log; \
	done; exit $$status

own-selftest:
	LAYOUT_TIMING="$(LAYOUT_TIMING)" FLAT_TIMING="$(FLAT_TIMING)" BUILD=$(BUILD) checks/selftest_own.sh
