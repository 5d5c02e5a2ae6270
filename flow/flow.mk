FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_CORES ?= 4
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH later.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/alf_est/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/alf_est/base
FLOW_FLOORPLAN_ODB = $(FLOW_RESULTS)/2_1_floorplan.odb
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_RESIZED_ODB = $(FLOW_RESULTS)/3_4_place_resized.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place resize ci-flow check-constraints check-floorplan flow-image flow-times flow-clean

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(abspath $(FLOW_PLACED_ODB))

resize:
	$(ORFS) $(abspath $(FLOW_RESIZED_ODB))

# CHECKS
# Both run in the flow's own environment, which names the libraries and corners.
# They read the placed database as it stands and fail if it is missing, so
# that a change of the sources during a check does not restart the flow.
FLOW_MODE_SDCS = constraints/alf_est.sdc constraints/alf_est_shift.sdc

check-constraints:
	$(foreach sdc,$(FLOW_MODE_SDCS),$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_constraints.tcl) \
	  RUN_LOG_NAME_STEM=check_constraints_$(basename $(notdir $(sdc))) \
	  CHECK_ODB=$(abspath $(FLOW_PLACED_ODB)) CHECK_SDC=$(abspath $(sdc)) &&) true

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(FLOW_PLACED_ODB)) CHECK_FLOORPLAN_ODB=$(abspath $(FLOW_FLOORPLAN_ODB))

ci-flow: place
	$(MAKE) --no-print-directory check-constraints check-floorplan flow-times

# LAYOUT PICTURE
flow-image:
	ODB_FILE=$(abspath $(FLOW_PLACED_ODB)) DEF_FILE=$(abspath $(FLOW_BUILD))/placed.def \
	  openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/layout_image.py $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.png 1200

flow-times:
	@grep -H "Elapsed time" $(FLOW_LOGS)/*.log | sed -e 's|.*/||' -e 's/\.log:Elapsed time:/ /' -e 's/\[h:\]min:sec.*//'

flow-clean:
	rm -rf $(FLOW_BUILD)
