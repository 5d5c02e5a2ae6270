FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG ?= flow/config.mk
# Thread counts are pinned, since the tools repeat a run exactly only at the
# same count: synthesis to global routing on 8, detailed routing, the ECO
# stage and the finishing stages on 14 (the router's first iteration took 58
# minutes on 8 threads in the third routing run, 37 on 14).
FLOW_CORES ?= 8
FLOW_ROUTE_CORES ?= 14
PYTHON_EXE ?= python3

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH at
# the floorplan. The scan flops stay usable so that repair can size them and
# change their Vt. Synthesis never maps a plain flop onto them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/alf_est/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/alf_est/base
FLOW_FLOORPLAN_ODB = $(FLOW_RESULTS)/2_1_floorplan.odb
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_RESIZED_ODB = $(FLOW_RESULTS)/3_4_place_resized.odb
FLOW_REPAIRED_ODB = $(FLOW_RESULTS)/3_4_place_repaired.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_ROUTE = $(ORFS) NUM_CORES=$(FLOW_ROUTE_CORES)

.PHONY: synth floorplan place resize flow-cts flow-grt flow-route flow-eco flow-final place-timing report-units ci-flow check-constraints check-floorplan check-clocks check-utilization check-vt early-signoff \
  flow-image flow-unit-image flow-times flow-clean

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(abspath $(FLOW_PLACED_ODB))

resize:
	$(ORFS) $(abspath $(FLOW_RESIZED_ODB))

# Later stages, each judged before the next starts.
flow-cts:
	$(ORFS) cts

flow-grt:
	$(ORFS) grt

flow-route:
	$(ORFS_ROUTE) route

flow-final:
	$(ORFS_ROUTE) finish

# STAGE KEYS
# The platform flow decides by dates, which a new checkout makes newer than
# every result, and it does not see the hooks and the configuration. Each
# stage is therefore keyed by the content of what it reads, the settings
# below and the tools (scripts/flow_stages.py): flow-restore keeps the stages
# whose keys are unchanged, moves the build's dates past the checkout's in
# their old order, and removes the first changed stage and all later ones,
# so that the flow builds them again; flow-stamp keeps the keys of stages
# that have run.
FLOW_STAGE_SETTINGS = dont_use=$(FLOW_DONT_USE) cores=$(FLOW_CORES) route_cores=$(FLOW_ROUTE_CORES)
FLOW_STAGES = $(PYTHON_EXE) scripts/flow_stages.py --build $(FLOW_BUILD) --flow-home $(FLOW_HOME) \
  --settings '$(FLOW_STAGE_SETTINGS)'
FLOW_STAMP ?= synth floorplan place cts grt route

.PHONY: flow-restore flow-stamp flow-keys flow-stages-test

flow-restore:
	$(FLOW_STAGES) restore

flow-stamp:
	$(FLOW_STAGES) stamp $(FLOW_STAMP)

flow-keys:
	$(FLOW_STAGES) show

# Stamps, edits a hook and a setting on a scratch copy, and checks what is kept.
flow-stages-test:
	$(PYTHON_EXE) scripts/test_flow_stages.py

# ECO STAGE
# Between detailed routing and the finishing stages, in two rounds of the
# same repair (flow/eco.tcl) and a third for the clock pins' slew at the
# typical corner (flow/eco3_run.tcl). A detailed route that no round wrote
# is first saved as 5_2_route_drt.odb. Each round extracts its input in a
# session of its own (flow/eco_extract.tcl) and repairs on that extraction
# in a second session: a route that meets the sign-off's limits passes
# unchanged, else the round balances the clock groups, repairs to its
# margins and routes in a third session (flow/eco_route.tcl). The second
# round repairs what the first round's route left, and before its route it
# splits nets whose global routes take long detours (flow/eco2_run.tcl). Each round writes
# 5_2_route.odb, which the finishing stages read, and is skipped while its
# input and its own sources are those of its last run.
FLOW_ROUTE_ODB = $(FLOW_RESULTS)/5_2_route.odb
FLOW_DRT_ODB = $(FLOW_RESULTS)/5_2_route_drt.odb
FLOW_ECO1_ODB = $(FLOW_RESULTS)/5_2_route_eco1.odb
FLOW_ECO_DONE = $(FLOW_RESULTS)/5_2_route_eco.done
FLOW_ECO2_DONE = $(FLOW_RESULTS)/5_2_route_eco2.done
FLOW_ECO_SOURCES = flow/eco.tcl flow/eco_run.tcl flow/eco_extract.tcl flow/eco_guides.tcl flow/eco_route.tcl \
  flow/clock_balance.tcl flow/config.mk constraints/alf_est.sdc
# The rounds balance the registers' clock groups to this window at the slow
# corner (ps), in at most this many passes of added buffers. A round accepts
# a route whose skew over the core_clk registers is within the own clock
# check's limit (CLOCK_SKEW_LIMITS below).
FLOW_CLOCK_BALANCE_WINDOW = 30
FLOW_CLOCK_BALANCE_PASSES = 6
FLOW_ECO_SKEW_LIMIT = $(word 2,$(CLOCK_SKEW_LIMITS))
# Wires longer than this (um) get repeaters in the rounds' repair (flow/eco.tcl).
FLOW_ECO_MAX_WIRE = 150
# The route that keeps the untouched nets' wires (FLOW_ECO_KEEP_WIRES = 1)
# was no faster on this block than a route of the whole block: in the tenth
# routing run its first iteration took 26 min 35 s against 23 min 21 s, its
# third was slower still, and it stopped once on DRT-1231 at a pin of a net
# left alone. So the rounds route the whole block from its global routes
# unless it is asked for; make eco-route-probe keeps that mode tested.
FLOW_ECO_KEEP_WIRES ?= 0
FLOW_ECO_SETTINGS = window=$(FLOW_CLOCK_BALANCE_WINDOW) passes=$(FLOW_CLOCK_BALANCE_PASSES) \
  skew=$(FLOW_ECO_SKEW_LIMIT) max_wire=$(FLOW_ECO_MAX_WIRE) keep_wires=$(FLOW_ECO_KEEP_WIRES)
sum = $$(sha256sum < $(1) | cut -d' ' -f1)

# The second round splits the nets whose global routes, after its repair,
# run at least FLOW_ECO_DETOUR_LENGTH um and FLOW_ECO_DETOUR_RATIO times the
# Manhattan distance from driver to load (flow/eco_detour.tcl), in up to
# FLOW_ECO_DETOUR_PASSES passes. The length lies under the paths of the
# twelfth run's first-round wire-buffer nets that broke the slew limit (213
# to 330 um of guide path) and over most of the flow's own detours (308 of
# the 326 nets of its global route with 100 um and a ratio of 1.4 are under
# 200 um). Only the second round runs it, so that the first round's route
# of the present RTL is kept; its sources key the second round alone.
FLOW_ECO_DETOUR_LENGTH = 150
FLOW_ECO_DETOUR_RATIO = 1.4
FLOW_ECO_DETOUR_PASSES = 2
FLOW_ECO_DETOUR_BUFFER = BUFx12f_ASAP7_75t_R
FLOW_ECO2_SOURCES = flow/eco2_run.tcl flow/eco_detour.tcl
FLOW_ECO2_SETTINGS = detour_length=$(FLOW_ECO_DETOUR_LENGTH) detour_ratio=$(FLOW_ECO_DETOUR_RATIO) \
  detour_passes=$(FLOW_ECO_DETOUR_PASSES) detour_buffer=$(FLOW_ECO_DETOUR_BUFFER)

# The third round mends register clock pins whose slew at the typical
# corner is over the sign-off's bar (60 ps on asap7, clock_slew_ps), which
# the flow's slow and fast corners do not time (flow/eco3_run.tcl): a clock
# buffer midway between the leaf driver and those pins, in a session that
# loads the typical libraries alone. Its route holds every other wire
# (flow/eco_held_route.tcl): the router sees the kept wires as fixed special
# wiring and routes only the changed nets, and each held net then takes its
# own wire and guides back, compared shape by shape. On the twelfth run's
# round it routed the buffer's two nets with 0 violations in 7 min in all,
# where the route that keeps the wires as regular wiring
# (FLOW_ECO_KEEP_WIRES = 1) left 7,702 spacing violations on M1 and M2 after
# its first iteration (1 h 21 min) and a route of the whole block takes
# about 4 h 30 min; that whole-block route stays as the fallback. The margin
# lies under the bar by the 5 ps that the twelfth run's pin was over.
FLOW_ECO2_ODB = $(FLOW_RESULTS)/5_2_route_eco2.odb
FLOW_ECO3_DONE = $(FLOW_RESULTS)/5_2_route_eco3.done
FLOW_CLOCK_SLEW_LIMIT = 60
FLOW_CLOCK_SLEW_MARGIN = 5
FLOW_CLOCK_SLEW_BUFFER = BUFx4_ASAP7_75t_L
FLOW_ECO3_SOURCES = flow/eco3_run.tcl
FLOW_ECO3_SETTINGS = clock_slew_limit=$(FLOW_CLOCK_SLEW_LIMIT) clock_slew_margin=$(FLOW_CLOCK_SLEW_MARGIN) \
  clock_slew_buffer=$(FLOW_CLOCK_SLEW_BUFFER)
FLOW_TT_LIB_FILES = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

# $(call eco_repair,round label,input database,log and file stem,repair script)
eco_repair = $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=$(3)_rcx \
    ECO_EXTRACT_ODB=$(2) ECO_SPEF=$(abspath $(FLOW_RESULTS))/$(3).spef && \
  $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(3) \
    ECO_LABEL='$(1)' ECO_INPUT=$(2) ECO_STEM=$(3) ECO_SPEF=$(abspath $(FLOW_RESULTS))/$(3).spef \
    ECO_SKEW_LIMIT=$(FLOW_ECO_SKEW_LIMIT) ECO_MAX_WIRE=$(FLOW_ECO_MAX_WIRE) CLOCK_BALANCE_WINDOW=$(FLOW_CLOCK_BALANCE_WINDOW) \
    CLOCK_BALANCE_PASSES=$(FLOW_CLOCK_BALANCE_PASSES) ECO_DETOUR_LENGTH=$(FLOW_ECO_DETOUR_LENGTH) \
    ECO_DETOUR_RATIO=$(FLOW_ECO_DETOUR_RATIO) ECO_DETOUR_PASSES=$(FLOW_ECO_DETOUR_PASSES) \
    ECO_DETOUR_BUFFER=$(FLOW_ECO_DETOUR_BUFFER)

# $(call eco_route,round log stem,input database,changes file)
# With the untouched wires kept: on DRT-1231 once more with the named pins'
# nets opened too; then the whole block. Else the whole block at once.
ifeq ($(FLOW_ECO_KEEP_WIRES),1)
eco_route = $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(1) \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) ECO_ROUTE_FULL=0 || \
  { grep -q 'DRT-1231' $(abspath $(FLOW_LOGS))/$(1).log && \
    echo "ECO stage: pins without access points ($(1)); their nets are opened and routed again" && \
    $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(1)_open \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) ECO_ROUTE_FULL=0 ECO_ROUTE_OPEN_FROM=$(abspath $(FLOW_LOGS))/$(1).log; } || \
  { echo "ECO stage: the route that keeps the untouched wires failed or left violations ($(1)); the whole block is routed again"; \
    $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(1)_full \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) ECO_ROUTE_FULL=1; }
else
eco_route = $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(1)_full \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) ECO_ROUTE_FULL=1
endif

# $(call eco_held_route,round log stem,input database,changes file)
# The changed nets alone, with every other wire held; the whole block when
# that session fails.
eco_held_route = $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_held_route.tcl) RUN_LOG_NAME_STEM=$(1)_held \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) || \
  { echo "ECO stage: the route of the changed nets alone failed ($(1)); the whole block is routed again"; \
    $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(1)_full \
    ECO_ROUTE_INPUT=$(2) ECO_ROUTE_CHANGES=$(3) ECO_ROUTE_FULL=1; }

flow-eco:
	test -f $(FLOW_ROUTE_ODB)
	route=$(call sum,$(FLOW_ROUTE_ODB)); \
	if [ "$$route" != "$$(cat $(FLOW_ECO_DONE).odb 2>/dev/null)" ] && [ "$$route" != "$$(cat $(FLOW_ECO2_DONE).odb 2>/dev/null)" ] \
	  && [ "$$route" != "$$(cat $(FLOW_ECO3_DONE).odb 2>/dev/null)" ]; then \
	  echo "ECO stage: new detailed route"; cp $(FLOW_ROUTE_ODB) $(FLOW_DRT_ODB); \
	  rm -f $(FLOW_ECO_DONE) $(FLOW_ECO_DONE).odb $(FLOW_ECO2_DONE) $(FLOW_ECO2_DONE).odb $(FLOW_ECO3_DONE) $(FLOW_ECO3_DONE).odb; fi; \
	key=$$( (cat $(FLOW_ECO_SOURCES); echo '$(FLOW_ECO_SETTINGS)') | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_ECO1_ODB) ] && [ "$$(cat $(FLOW_ECO_DONE) 2>/dev/null)" = "$$key" ]; then \
	  echo "ECO stage, first round up to date"; \
	else \
	  rm -f $(FLOW_ECO_DONE) $(FLOW_ECO_DONE).odb $(FLOW_ECO2_DONE) $(FLOW_ECO2_DONE).odb $(FLOW_ECO3_DONE) $(FLOW_ECO3_DONE).odb && \
	  $(call eco_repair,ECO round 1,5_2_route_drt.odb,5_2_route_eco,flow/eco_run.tcl) && \
	  { $(call eco_route,5_2_route_eco_drt,5_2_route_eco_grt.odb,5_2_route_eco.changes); } && \
	  cp $(FLOW_ROUTE_ODB) $(FLOW_ECO1_ODB) && \
	  echo $(call sum,$(FLOW_ROUTE_ODB)) > $(FLOW_ECO_DONE).odb && \
	  echo "$$key" > $(FLOW_ECO_DONE) || exit 1; \
	fi; \
	key2=$$( (echo "$$key"; echo "round 2"; cat $(FLOW_ECO2_SOURCES); echo '$(FLOW_ECO2_SETTINGS)') | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_ECO2_DONE) 2>/dev/null)" = "$$key2" ]; then \
	  echo "ECO stage, second round up to date"; \
	else \
	  rm -f $(FLOW_ECO2_DONE) $(FLOW_ECO2_DONE).odb $(FLOW_ECO3_DONE) $(FLOW_ECO3_DONE).odb && \
	  $(call eco_repair,ECO round 2,5_2_route_eco1.odb,5_2_route_eco2,flow/eco2_run.tcl) && \
	  { $(call eco_route,5_2_route_eco2_drt,5_2_route_eco2_grt.odb,5_2_route_eco2.changes); } && \
	  cp $(FLOW_ROUTE_ODB) $(FLOW_ECO2_ODB) && \
	  echo $(call sum,$(FLOW_ROUTE_ODB)) > $(FLOW_ECO2_DONE).odb && \
	  echo "$$key2" > $(FLOW_ECO2_DONE) || exit 1; \
	fi; \
	if [ ! -f $(FLOW_ECO2_ODB) ] || [ "$(call sum,$(FLOW_ECO2_ODB))" != "$$(cat $(FLOW_ECO2_DONE).odb)" ]; then \
	  if [ "$(call sum,$(FLOW_ROUTE_ODB))" = "$$(cat $(FLOW_ECO2_DONE).odb)" ]; then cp $(FLOW_ROUTE_ODB) $(FLOW_ECO2_ODB); \
	  else echo "ECO stage: the second round's route is neither kept nor the present route"; exit 1; fi; \
	fi; \
	key3=$$( (echo "$$key2"; echo "round 3"; cat $(FLOW_ECO3_SOURCES); echo '$(FLOW_ECO3_SETTINGS)') | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_ECO3_DONE) 2>/dev/null)" = "$$key3" ]; then \
	  echo "ECO stage, third round up to date"; \
	else \
	  rm -f $(FLOW_ECO3_DONE) $(FLOW_ECO3_DONE).odb && \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_route_eco3_rcx \
	    ECO_EXTRACT_ODB=5_2_route_eco2.odb ECO_SPEF=$(abspath $(FLOW_RESULTS))/5_2_route_eco3.spef && \
	  $(ORFS_ROUTE) CORNERS=tt TT_LIB_FILES='$(FLOW_TT_LIB_FILES)' run RUN_SCRIPT=$(abspath flow/eco3_run.tcl) \
	    RUN_LOG_NAME_STEM=5_2_route_eco3 ECO_LABEL='ECO round 3' ECO_INPUT=5_2_route_eco2.odb ECO_STEM=5_2_route_eco3 \
	    ECO_SPEF=$(abspath $(FLOW_RESULTS))/5_2_route_eco3.spef ECO_CLOCK_SLEW_LIMIT=$(FLOW_CLOCK_SLEW_LIMIT) \
	    ECO_CLOCK_SLEW_MARGIN=$(FLOW_CLOCK_SLEW_MARGIN) ECO_CLOCK_SLEW_BUFFER=$(FLOW_CLOCK_SLEW_BUFFER) && \
	  { $(call eco_held_route,5_2_route_eco3_drt,5_2_route_eco3_grt.odb,5_2_route_eco3.changes); } && \
	  echo $(call sum,$(FLOW_ROUTE_ODB)) > $(FLOW_ECO3_DONE).odb && \
	  echo "$$key3" > $(FLOW_ECO3_DONE); \
	fi

# The ECO route's probe on the platform's small design (tests/eco_route):
# a route after extraction in the repair session must fail, and one after
# reading the extraction session's SPEF must be clean; then the held route
# (flow/eco_held_route.tcl) must route and give back every held wire, and
# must fail when two held wires are swapped. About 4 minutes.
.PHONY: eco-route-probe
eco-route-probe:
	FLOW_HOME=$(FLOW_HOME) tests/eco_route/run.sh

# PLACED TIMING
# Setup repair with ideal clocks at the slow corner, after the resizer, to judge
# the design before the clock tree. It takes too long for CI and its database
# goes no further. Like the checks, it reads the resized database as it stands.
place-timing:
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/place_repair.tcl) RUN_LOG_NAME_STEM=3_4_place_repair
	$(MAKE) --no-print-directory report-units REPORT_ODB=$(FLOW_PLACED_ODB)
	$(MAKE) --no-print-directory report-units REPORT_ODB=$(FLOW_REPAIRED_ODB)

# Setup by unit on any placed database, given as REPORT_ODB.
report-units:
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath scripts/report_units.tcl) \
	  RUN_LOG_NAME_STEM=units_$(basename $(notdir $(REPORT_ODB))) \
	  REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_SDC=$(abspath constraints/alf_est.sdc)

# CHECKS
# Both run in the flow's own environment, which names the libraries and corners.
# They read the placed database as it stands and fail if it is missing, so
# that a change of the sources during a check does not restart the flow.
FLOW_MODE_SDCS = constraints/alf_est.sdc constraints/alf_est_shift.sdc
FLOW_MODE_CHECKS = $(addprefix check-constraints-,$(basename $(notdir $(FLOW_MODE_SDCS))))

.PHONY: $(FLOW_MODE_CHECKS)

check-constraints: $(FLOW_MODE_CHECKS)

$(FLOW_MODE_CHECKS): check-constraints-%:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_constraints.tcl) RUN_LOG_NAME_STEM=check_constraints_$* \
	  CHECK_ODB=$(abspath $(FLOW_PLACED_ODB)) CHECK_SDC=$(abspath $(filter %/$*.sdc,$(FLOW_MODE_SDCS)))

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(FLOW_PLACED_ODB)) CHECK_FLOORPLAN_ODB=$(abspath $(FLOW_FLOORPLAN_ODB))

# CLOCK TREE, AREA AND VT MIX
# Each reads the database named by its variable, by default the flow's own.
# Utilization may grow from the 54% of the floorplan through the tree and
# repair, and is held below 65% to leave the router room. The core outline is
# the one fixed at RTL freeze.
FLOW_CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
FLOW_FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
CLOCK_ODB ?= $(FLOW_CTS_ODB)
CLOCK_SPEF ?=
AREA_ODB ?= $(FLOW_PLACED_ODB)

# Skew limits: a tenth of the period less the setup uncertainty, the hold
# uncertainty and the flow's hold margin (the specification's clocking section).
CLOCK_SKEW_LIMITS = core_clk 52 cfg_clk 282

check-clocks:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(CLOCK_ODB))) \
	  CLOCK_SKEW_LIMITS='$(CLOCK_SKEW_LIMITS)' \
	  CHECK_ODB=$(abspath $(CLOCK_ODB)) CHECK_SDC=$(abspath constraints/alf_est.sdc) \
	  CHECK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF)))

check-utilization:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_utilization.tcl) RUN_LOG_NAME_STEM=check_utilization_$(basename $(notdir $(AREA_ODB))) \
	  CHECK_ODB=$(abspath $(AREA_ODB)) UTIL_MAX_PCT=65 CORE_WIDTH=279.936 CORE_HEIGHT=174.960

check-vt:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_vt.tcl) RUN_LOG_NAME_STEM=check_vt_$(basename $(notdir $(AREA_ODB))) \
	  CHECK_ODB=$(abspath $(AREA_ODB))

# The early run passes at best as SIGNOFF PARTIAL, and any other verdict fails.
FLOW_EARLY_OUT = build/signoff_early
FLOW_EARLY_LOG = $(FLOW_BUILD)/signoff_early.log

early-signoff:
	signoff run signoff/alf_est.toml --early $(FLOW_PLACED_ODB) --out $(FLOW_EARLY_OUT) > $(FLOW_EARLY_LOG) 2>&1 \
	  || (cat $(FLOW_EARLY_LOG); false)
	cat $(FLOW_EARLY_LOG)
	grep -q '^SIGNOFF PARTIAL' $(FLOW_EARLY_LOG)

# CI FLOW
# CI places in a folder of its own, so that the real flow never starts from
# its database. Its global placement is neither timing-driven nor
# routability-driven, and its stages report no metrics. The timing-driven
# resizing took 27 of the stage's 28 minutes, mostly on one thread, the
# routability rounds another minute, and the metrics of the floorplan and of
# global placement 90 s each. CI's checks judge the constraints, floorplan,
# pins, chains and taps, which the two placement modes leave as they are, and
# the metrics change no database. The checks then run side by side.
CI_FLOW_BUILD ?= build/flow_ci

# The source list of flow/config.mk goes through Python each time the
# platform's makefiles name it, 27 times or 7 s in every make of a stage. CI
# reads the same list once and passes it on the command line.
CI_VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

ci-flow:
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) VERILOG_FILES='$(CI_VERILOG_FILES)' \
	  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 place
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target FLOW_BUILD=$(CI_FLOW_BUILD) VERILOG_FILES='$(CI_VERILOG_FILES)' \
	  check-constraints check-floorplan early-signoff
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW_BUILD) flow-times

# LAYOUT PICTURE
# Of the placed database by default, or of the one given as IMAGE_ODB.
IMAGE_ODB ?= $(FLOW_PLACED_ODB)
IMAGE_NAME ?= placed

flow-image:
	ODB_FILE=$(abspath $(IMAGE_ODB)) DEF_FILE=$(abspath $(FLOW_BUILD))/$(IMAGE_NAME).def \
	  openroad -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/layout_image.py $(FLOW_BUILD)/$(IMAGE_NAME).def $(FLOW_BUILD)/$(IMAGE_NAME).png 1200

# The placement coloured by unit, from the registers' names.
flow-unit-image:
	UNIT_ODB=$(abspath $(IMAGE_ODB)) UNIT_TSV=$(abspath $(FLOW_BUILD))/$(IMAGE_NAME)_units.tsv \
	  openroad -exit -no_init scripts/unit_cells.tcl
	$(PYTHON_EXE) scripts/unit_image.py $(FLOW_BUILD)/$(IMAGE_NAME)_units.tsv $(FLOW_BUILD)/$(IMAGE_NAME)_units.png 1200

flow-times:
	@grep -H "Elapsed time" $(FLOW_LOGS)/*.log | sed -e 's|.*/||' -e 's/\.log:Elapsed time:/ /' -e 's/\[h:\]min:sec.*//'

flow-clean:
	rm -rf $(FLOW_BUILD)
