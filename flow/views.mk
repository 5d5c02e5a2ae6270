# The Vt ECO's database, which the integration team takes.
VIEWS_ODB ?= $(ECO_RESULTS)/6_final.odb
# The GDS of the same name beside the database, unless given.
VIEWS_GDS ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_ESTIMATE ?= 0

# Development only: VIEWS_ESTIMATE=1 times a placed database from placement
# estimates. Its views go to a folder of their own, so that they are never
# taken for the hand-off.
ifeq ($(VIEWS_ESTIMATE),1)
override VIEWS_DIR := build/views_dev
endif

VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/alf_est_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/alf_est_$(corner).spef)

# The platform's library lists by corner, expanded inside the flow's make.
VIEWS_LIB_FILES_ss = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEWS_LIB_FILES_tt = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
VIEWS_LIB_FILES_ff = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

VIEWS_RUN = $(ORFS) run VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_ESTIMATE=$(VIEWS_ESTIMATE)

VIEWS_TIMING = $(addprefix views-timing-,$(VIEWS_CORNERS))
VIEWS_SDC = $(addprefix views-sdc-,$(VIEWS_MODES))

.PHONY: FORCE views views-gds views-abstract views-spef views-model-sdc views-timing views-sdc views-check views-check-selftest \
  views-access views-access-selftest views-access-probe $(VIEWS_TIMING) $(VIEWS_SDC)

# The sessions run one after the other, also under make -j.
views:
	@for step in views-abstract views-spef $(VIEWS_TIMING) $(VIEWS_SDC) views-gds views-check; do \
	  $(MAKE) --no-print-directory $$step || exit 1; done
	ls -l $(VIEWS_DIR)

views-gds:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/alf_est.gds

views-abstract:
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) CORNERS=ss SS_LIB_FILES='$(VIEWS_LIB_FILES_ss)' \
	  RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_NETLIST=$(abspath $(VIEWS_DIR))/alf_est.v VIEWS_LEF=$(abspath $(VIEWS_DIR))/alf_est.lef

# The views are remade when the source database or its path changes, and
# the path is kept with them.
VIEWS_SOURCE = $(VIEWS_DIR)/source_odb.txt

$(VIEWS_SOURCE): FORCE
	mkdir -p $(VIEWS_DIR)
	echo $(abspath $(VIEWS_ODB)) | cmp -s - $@ || echo $(abspath $(VIEWS_ODB)) > $@

FORCE:

# The kit has one set of extraction rules, so one extraction serves every
# corner and is copied under each corner's name.
views-spef: $(VIEWS_DIR)/alf_est_ss.spef

$(VIEWS_DIR)/alf_est_ss.spef: $(VIEWS_ODB) $(VIEWS_SOURCE)
	rm -f $(VIEWS_SPEFS)
	$(VIEWS_RUN) CORNERS=ss SS_LIB_FILES='$(VIEWS_LIB_FILES_ss)' \
	  RUN_SCRIPT=$(abspath flow/views_spef.tcl) RUN_LOG_NAME_STEM=views_spef \
	  VIEWS_SPEF=$(abspath $@).part
	cp $@.part $(VIEWS_DIR)/alf_est_tt.spef
	cp $@.part $(VIEWS_DIR)/alf_est_ff.spef
	mv $@.part $@

# The models are timed without port drivers. The functional SDC must hold
# exactly one set_driving_cell line, which is left out.
views-model-sdc:
	mkdir -p $(VIEWS_DIR)
	test "$$(grep -c '^set_driving_cell' constraints/alf_est.sdc)" = 1
	grep -v '^set_driving_cell' constraints/alf_est.sdc > $(VIEWS_DIR)/alf_est_model.sdc

views-timing: $(VIEWS_TIMING)

# One session for each corner, one after the other.
$(VIEWS_TIMING): views-timing-%: $(VIEWS_DIR)/alf_est_ss.spef views-model-sdc
	$(VIEWS_RUN) CORNERS=$* $(call uppercase,$*)_LIB_FILES='$(VIEWS_LIB_FILES_$*)' \
	  RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEWS_CORNER=$* VIEWS_SPEF=$(abspath $(VIEWS_DIR))/alf_est_$*.spef \
	  VIEWS_MODEL_SDC=$(abspath $(VIEWS_DIR))/alf_est_model.sdc VIEWS_LIB=$(abspath $(VIEWS_DIR))/alf_est_$*.lib

views-sdc: $(VIEWS_SDC)

# Each mode at the slow and fast corners, as the flow closes it.
$(VIEWS_SDC): views-sdc-%: $(VIEWS_DIR)/alf_est_ss.spef
	$(VIEWS_RUN) CORNERS='ss ff' SS_LIB_FILES='$(VIEWS_LIB_FILES_ss)' FF_LIB_FILES='$(VIEWS_LIB_FILES_ff)' \
	  RUN_SCRIPT=$(abspath flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEWS_SPEF='$(abspath $(VIEWS_DIR))/alf_est_ss.spef $(abspath $(VIEWS_DIR))/alf_est_ff.spef' \
	  VIEWS_MODE_SDC=$(abspath $(if $(filter func,$*),constraints/alf_est.sdc,constraints/alf_est_$*.sdc)) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR))/alf_est_$*.sdc

uppercase = $(shell echo $(1) | tr a-z A-Z)

# PORT CHECK
# The LEF, the three models and the netlist against the RTL top.
VIEWS_CHECK = $(PYTHON) scripts/check_views.py

views-check:
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/alf_est.lef --liberty $(VIEWS_LIBS) --netlist $(VIEWS_DIR)/alf_est.v
	$(VIEWS_ACCESS) --lef $(VIEWS_DIR)/alf_est.lef --work $(VIEWS_DIR)/access

# The check must fail on a copy of the LEF without the reg_ack pin.
VIEWS_BAD = $(VIEWS_DIR)/selftest

views-check-selftest: views-check
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	awk '$$1 == "PIN" && $$2 == "reg_ack" {skip = 1} !skip {print} skip && $$1 == "END" && $$2 == "reg_ack" {skip = 0}' \
	  $(VIEWS_DIR)/alf_est.lef > $(VIEWS_BAD)/alf_est.lef
	grep -q 'PIN reg_ack$$' $(VIEWS_DIR)/alf_est.lef
	! grep -q 'reg_ack' $(VIEWS_BAD)/alf_est.lef
	if $(VIEWS_CHECK) --lef $(VIEWS_BAD)/alf_est.lef --liberty $(VIEWS_LIBS) --netlist $(VIEWS_DIR)/alf_est.v \
	  > $(VIEWS_BAD)/check.log 2>&1; then cat $(VIEWS_BAD)/check.log; echo "the check passed a LEF without reg_ack"; exit 1; fi
	cat $(VIEWS_BAD)/check.log
	grep -q '^FAIL .*reg_ack .*missing from the LEF' $(VIEWS_BAD)/check.log
	$(MAKE) --no-print-directory views-access-selftest

# PIN ACCESS
# The detailed router's pin access on every signal pin of the LEF, with the
# macro alone in a small top that the check writes, on the platform's
# technology, cells and tracks and the flow's signal layers.
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_ACCESS = $(PYTHON) scripts/check_pin_access.py \
  --tech-lef $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  --cell-lef $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --tracks $(VIEWS_PLATFORM)/openRoad/make_tracks.tcl --layers M2-M7
VIEWS_ACCESS_LEF ?= $(VIEWS_DIR)/alf_est.lef
VIEWS_ACCESS_DIR = $(dir $(VIEWS_ACCESS_LEF))access
VIEWS_OUTLINE = $(VIEWS_ACCESS_DIR)/outline

views-access:
	$(VIEWS_ACCESS) --lef $(VIEWS_ACCESS_LEF) --work $(VIEWS_ACCESS_DIR)

# The check must fail on a copy of the LEF obstructed over the whole outline
# on M1 to M7.
views-access-selftest: views-access
	rm -rf $(VIEWS_OUTLINE)
	mkdir -p $(VIEWS_OUTLINE)
	grep -q '^  OBS$$' $(VIEWS_ACCESS_LEF)
	awk '$$1 == "SIZE" {width = $$2; height = $$4} \
	  $$1 == "OBS" {skip = 1; print; for (level = 1; level <= 7; level++) printf "    LAYER M%d ;\n      RECT  0 0 %s %s ;\n", level, width, height} \
	  skip && $$1 == "END" && NF == 1 {skip = 0} !skip {print}' $(VIEWS_ACCESS_LEF) > $(VIEWS_OUTLINE)/$(notdir $(VIEWS_ACCESS_LEF))
	if $(VIEWS_ACCESS) --lef $(VIEWS_OUTLINE)/$(notdir $(VIEWS_ACCESS_LEF)) --work $(VIEWS_OUTLINE) \
	  > $(VIEWS_OUTLINE)/check.log 2>&1; then cat $(VIEWS_OUTLINE)/check.log; \
	  echo "the check passed a LEF obstructed over the whole outline"; exit 1; fi
	cat $(VIEWS_OUTLINE)/check.log
	grep -q '^FAIL .*DRT-0073' $(VIEWS_OUTLINE)/check.log

# ACCESS PROBE
# The platform's small design (gcd) with the block's pin plan and supply
# pins (tests/views_access), taken to pin placement in build/views_probe.
# Its abstract is written by flow/views_abstract.tcl, and the pin access
# self-test runs on it. About a minute on 4 threads. The folder is cleared
# first, because the platform flow does not see a change of the hooks.
VIEWS_PROBE = build/views_probe
VIEWS_PROBE_ODB = $(abspath $(VIEWS_PROBE))/results/asap7/gcd_views/base/3_2_place_iop.odb
VIEWS_PROBE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath tests/views_access/config.mk) WORK_HOME=$(abspath $(VIEWS_PROBE)) \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=4

views-access-probe:
	rm -rf $(VIEWS_PROBE)
	mkdir -p $(VIEWS_PROBE)
	$(VIEWS_PROBE_ORFS) $(VIEWS_PROBE_ODB) > $(VIEWS_PROBE)/flow.log 2>&1 || { tail -20 $(VIEWS_PROBE)/flow.log; exit 1; }
	$(VIEWS_PROBE_ORFS) run RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_ODB=$(VIEWS_PROBE_ODB) VIEWS_NETLIST=$(abspath $(VIEWS_PROBE))/gcd.v VIEWS_LEF=$(abspath $(VIEWS_PROBE))/gcd.lef \
	  > $(VIEWS_PROBE)/abstract.log 2>&1 || { tail -20 $(VIEWS_PROBE)/abstract.log; exit 1; }
	grep '^pins ' $(VIEWS_PROBE)/abstract.log
	$(MAKE) --no-print-directory views-access-selftest VIEWS_ACCESS_LEF=$(VIEWS_PROBE)/gcd.lef
