# VT ECO
# Swaps cells of the closed, routed database to RVT by slack, in a copy of
# its own under ECO_BUILD. The flow's database, sources and scripts stay as
# they are. The swap list (vt_eco_swaps.tsv) carries the ECO from session to
# session, and every session starts again from the frozen database.
ECO_BUILD ?= build/eco
ECO_STAGE ?= 6_final
ECO_PARASITICS ?= extracted
ECO_CORES ?= 4
ECO_RESULTS = $(ECO_BUILD)/results/asap7/alf_est/base
ECO_START = $(ECO_RESULTS)/eco_start
ECO_SWAPS = $(ECO_RESULTS)/vt_eco_swaps.tsv
ECO_CHANGES = $(ECO_RESULTS)/vt_eco_changes

# Margins and steps, derived in the specification (threshold-voltage ECO).
# The margins are named apart from the flow's own ECO stage (flow/config.mk)
# and reach the sessions as ECO_SETUP_MARGIN and ECO_HOLD_MARGIN.
# The closed database is over the 35% floor before any swap, so the goal is
# leakage: every step is taken, and every LVT and SLVT logic cell whose
# worst setup slack at SS reaches the last step is offered.
VT_SETUP_MARGIN = 5
VT_HOLD_MARGIN = 3
ECO_RVT_FLOOR = 35
ECO_RVT_GOAL = 100
ECO_SLACK_STEPS = 300 200 150 110 80 60 45 35

ECO_MODES = func:constraints/alf_est.sdc shift:constraints/alf_est_shift.sdc
ECO_CHECKS = func:slow func:fast shift:slow shift:fast

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(ECO_BUILD)) \
  NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ECO_START_ODB=$(abspath $(ECO_START).odb) \
  ECO_START_SDC=$(abspath $(ECO_START).sdc) \
  ECO_START_SPEF=$(abspath $(ECO_START).spef) \
  ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_SWAPS=$(abspath $(ECO_SWAPS)) \
  ECO_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(VT_HOLD_MARGIN)

.PHONY: eco eco-dev eco-apply eco-copy eco-swap eco-check eco-write eco-gds eco-vt

# THE ECO AND ITS SIGN-OFF
# On the closed database, with the extraction that the flow's final report
# wrote for it.
eco:
	$(MAKE) --no-print-directory eco-apply eco-gds eco-vt ECO_BUILD=build/eco ECO_STAGE=6_final ECO_PARASITICS=extracted
	$(SIGNOFF) run signoff/alf_est_eco.toml $(SIGNOFF_ARGS) --out build/signoff_eco

# Development run on the clock-tree database, with parasitics estimated from
# the placement. It shows the swap and its checks working before the routed
# database exists, and writes no GDS.
eco-dev:
	$(MAKE) --no-print-directory eco-apply eco-vt ECO_BUILD=build/eco_dev ECO_STAGE=4_cts ECO_PARASITICS=placement

eco-apply:
	$(MAKE) --no-print-directory eco-copy
	$(MAKE) --no-print-directory eco-swap
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-write

# COPY
eco-copy:
	test -f $(FLOW_RESULTS)/$(ECO_STAGE).odb
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/$(ECO_STAGE).odb $(ECO_START).odb
	cp $(FLOW_RESULTS)/$(ECO_STAGE).sdc $(ECO_START).sdc
	if [ "$(ECO_PARASITICS)" = extracted ]; then \
	  cp $(FLOW_RESULTS)/$(ECO_STAGE).spef $(ECO_START).spef && \
	  cp $(FLOW_RESULTS)/$(ECO_STAGE).v $(ECO_START).v; fi

# SWAP
# Functional mode at SS, where setup binds.
eco-swap:
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath eco/vt_swap.tcl) RUN_LOG_NAME_STEM=vt_eco_swap \
	  ECO_MODE=func ECO_SDC=$(abspath constraints/alf_est.sdc) \
	  ECO_RVT_FLOOR=$(ECO_RVT_FLOOR) ECO_RVT_GOAL=$(ECO_RVT_GOAL) ECO_SLACK_STEPS='$(ECO_SLACK_STEPS)'

# CHECKS
# Each mode at each corner in a session of its own. A session that swaps
# cells back changes the list, so the round is repeated until one passes
# without a change.
eco-check:
	@for pass in 1 2 3; do \
	  changes=0; \
	  for check in $(ECO_CHECKS); do \
	    mode=$${check%:*}; corner=$${check#*:}; \
	    sdc=""; for entry in $(ECO_MODES); do [ "$${entry%%:*}" = "$$mode" ] && sdc=$${entry#*:}; done; \
	    $(ECO_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath eco/vt_check.tcl) \
	      RUN_LOG_NAME_STEM=vt_eco_check_$${mode}_$${corner}_$$pass \
	      ECO_MODE=$$mode ECO_SDC=$(abspath .)/$$sdc ECO_CHANGES=$(abspath $(ECO_CHANGES)) || exit 1; \
	    changes=$$((changes + $$(cat $(ECO_CHANGES)))); \
	  done; \
	  echo "Vt ECO checks, pass $$pass: $$changes cells swapped back"; \
	  if [ $$changes -eq 0 ]; then exit 0; fi; \
	done; \
	echo "Vt ECO: the swap list still changed in the third pass"; exit 1

# VIEWS
eco-write:
	$(ECO_ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath eco/vt_write.tcl) RUN_LOG_NAME_STEM=vt_eco_write

# The flow's own GDS step, on the DEF written beside the new database.
eco-gds:
	$(ECO_ORFS) do-gds

# VT SHARES
# The frozen database against the SLVT cap, the new one against the cap and
# the RVT floor.
eco-vt:
	$(MAKE) --no-print-directory check-vt FLOW_BUILD=$(ECO_BUILD) FLOW_CORES=$(ECO_CORES) AREA_ODB=$(ECO_START).odb
	VT_RVT_MIN_PCT=$(ECO_RVT_FLOOR) $(MAKE) --no-print-directory check-vt FLOW_BUILD=$(ECO_BUILD) FLOW_CORES=$(ECO_CORES) \
	  AREA_ODB=$(ECO_RESULTS)/6_final.odb
