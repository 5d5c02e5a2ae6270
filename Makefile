SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/alf_est.toml

.PHONY: all cases model-test lint bench bench-lanes bench-faults mutants xcheck xcheck-netlist scan-shift early ci signoff signoff-run rtl-stand-in rtl-stand-in-selftest \
  clocks-final utilization-final vt-final clean

all: bench

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# RTL CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Itb/models \
	  $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v --top-module alf_est

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff_mutants

# BENCH AT 23 LANES
# The sign-off builds the bench at the RTL's 18 lanes. The architecture allows
# 23 as well, where the last phase has lanes past product 89, so every run is
# also built and run at 23.
bench-lanes:
	$(PYTHON) scripts/bench_variant.py --lanes 23 --work build/bench_lanes

# FAULT PROBE
# Each one-line fault of tests/faults/faults.json, put into a copy of the RTL,
# must fail one of its runs, which must pass without it.
bench-faults:
	$(PYTHON) scripts/bench_variant.py --faults tests/faults/faults.json --work build/bench_faults

# FOUR-STATE CHECK
# No control output may be unknown after reset, in Icarus, on the RTL and on
# the final netlist.
xcheck:
	$(PYTHON) scripts/xcheck.py --rtl

xcheck-netlist:
	$(PYTHON) scripts/xcheck.py --netlist $(FLOW_RESULTS)/6_final.v

# SCAN SHIFT
# Every chain of the final netlist is flushed in Icarus against the chain file
# that the stitching wrote.
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --chains $(FLOW_BUILD)/reports/asap7/alf_est/base/scan_chains.tsv --work build/scan_shift

# PHYSICAL FLOW
include flow/flow.mk

# VT ECO ON THE CLOSED DATABASE
include eco/eco.mk

# HAND-OFF VIEWS
include flow/views.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_ODB) --out build/signoff_early

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

# FULL SIGN-OFF
# From a clean checkout: the flow's stages whose content keys are unchanged
# are kept (flow-restore), then the flow to the detailed route, the ECO
# stage, the finishing stages to the GDS, then the checks in three groups
# side by side: the whole sign-off run; the Vt ECO on a copy of the closed
# database with its own sign-off run, then the hand-off views of the ECO's
# database; and the project's own checks on the final database and netlist,
# one after another. Two sign-off runs side by side fit the machine's memory,
# four did not. Every check runs, each log goes to build/signoff_logs, and
# the target fails at the end if any of them failed. Items in
# signoff/pending leave the sign-off runs OPEN.
SIGNOFF_GROUPS = 'signoff-run' 'eco views' 'xcheck xcheck-netlist scan-shift clocks-final utilization-final vt-final'
SIGNOFF_CHECKS = signoff-run xcheck xcheck-netlist scan-shift clocks-final utilization-final vt-final eco views

signoff:
	$(MAKE) --no-print-directory flow-restore
	$(MAKE) --no-print-directory flow-grt
	$(MAKE) --no-print-directory flow-stamp FLOW_STAMP='synth floorplan place cts grt'
	$(MAKE) --no-print-directory flow-route
	$(MAKE) --no-print-directory flow-stamp FLOW_STAMP=route
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory flow-final
	@rm -rf build/signoff_logs && mkdir -p build/signoff_logs
	@for group in $(SIGNOFF_GROUPS); do \
	  ( for check in $$group; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$check > build/signoff_logs/$$check.log 2>&1; then rc=0; else rc=1; fi; \
	      echo $$rc > build/signoff_logs/$$check.rc; \
	      echo "$$check: $$( [ $$rc = 0 ] && echo passed || echo FAILED ) in $$(( ($$(date +%s) - start) / 60 )) min"; \
	    done ) & \
	done; wait
	@failed=""; for check in $(SIGNOFF_CHECKS); do \
	  [ "$$(cat build/signoff_logs/$$check.rc 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every check passed"

# SIGNOFF_ARGS can add --record or -j to the sign-off run.
SIGNOFF_ARGS ?=

signoff-run:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full

clocks-final:
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(FLOW_FINAL_ODB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef

utilization-final:
	$(MAKE) --no-print-directory check-utilization AREA_ODB=$(FLOW_FINAL_ODB)

vt-final:
	$(MAKE) --no-print-directory check-vt AREA_ODB=$(FLOW_FINAL_ODB)

# RTL COMPARISON BEFORE THE FINISHING STAGES (diagnosis)
# In the twelfth routing run the sign-off's rtl check failed on 6_final.odb
# inside make signoff, passed on the ECO stage's route before the finishing
# stages, whose logic netlist is the same (the finishing stages add
# physical-only cells and connect supply pins), and passed on 6_final.odb
# again when run alone. Should it fail once more, this target runs the
# sign-off's rtl check on the ECO stage's route (RTL_ROUTE_ODB) and compares
# the logic netlists of that database and the final one
# (scripts/netlist_dump.tcl, scripts/netlist_same.py): instances, masters
# and the nets of every signal pin and port must be equal. It is not part of
# make signoff. make rtl-stand-in-selftest shows the comparison failing on
# changed netlists.
RTL_ROUTE_ODB = $(FLOW_RESULTS)/5_2_route.odb
RTL_STAND_IN = build/rtl_stand_in

rtl-stand-in:
	rm -rf $(RTL_STAND_IN) && mkdir -p $(RTL_STAND_IN)
	test -f $(RTL_ROUTE_ODB) && test -f $(FLOW_FINAL_ODB)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/netlist_dump.tcl) RUN_LOG_NAME_STEM=netlist_dump_route \
	  CHECK_ODB=$(abspath $(RTL_ROUTE_ODB)) NETLIST_OUT=$(abspath $(RTL_STAND_IN))/route.txt
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/netlist_dump.tcl) RUN_LOG_NAME_STEM=netlist_dump_final \
	  CHECK_ODB=$(abspath $(FLOW_FINAL_ODB)) NETLIST_OUT=$(abspath $(RTL_STAND_IN))/final.txt
	$(PYTHON) scripts/netlist_same.py $(RTL_STAND_IN)/route.txt $(RTL_STAND_IN)/final.txt
	$(SIGNOFF) run $(CONFIG) --only rtl -D stage=$(basename $(notdir $(RTL_ROUTE_ODB))) --out build/signoff_rtl_route \
	  | tee $(RTL_STAND_IN)/rtl_route.log
	grep -q '^PASS  rtl ' $(RTL_STAND_IN)/rtl_route.log

rtl-stand-in-selftest:
	$(PYTHON) scripts/netlist_same.py --selftest

clean:
	rm -rf build/*
