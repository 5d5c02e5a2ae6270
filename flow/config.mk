export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = alf_est
export DESIGN_NICKNAME = alf_est
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/alf_est.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS
# The first flavour gives the flops, clock buffers, ties and taps.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's own pass inside synth give slow multipliers
# at this size, so both are left out and the final ABC run maps for delay.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
# State machines keep their RTL encoding (-nofsm) and no flop is moved into a
# ROM read port (-nordff), so that every register of the netlist keeps its
# RTL name.
export SYNTH_ARGS = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_init.tcl
# Register arrays such as the block buffers are flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The core outline is the one fixed at RTL freeze, sized then for 54%
# utilization (the synthesized cells and the nine macros over the core) at an
# aspect of 1.6.
export FLOORPLAN_CORE_WIDTH = 279.936
export FLOORPLAN_CORE_HEIGHT = 174.960
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
# Rows reach the macro edges. The pin strips are kept by soft blockages instead.
export MACRO_ROWS_HALO_X = 0
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/check_grid.tcl

# PLACEMENT
# Pin constraints live only in the placer's session, so they are given to the
# pin placement step itself.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
# The cells take 45% of the area that the macros leave. At a density
# of 0.62 the placer packed them into a band across the middle of the core,
# left its north-west and south-west corners almost empty, and the detailed
# router found 300 to 800 violations in each 20 um tile of that band, most of
# them at the cell pins on M2. At 0.50 they spread over the whole free area.
export PLACE_DENSITY = 0.50
# Chains are stitched by location once the flops have their places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# CLOCK TREE
# The stock repair after the tree would run against the floorplan's port
# budgets. The post-tree hook reads the SDC again first.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export ALF_SDC = $(PROJECT_ROOT)/constraints/alf_est.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters are bounded so that a BUFx8 drives each within the clock
# slew target (constraints/alf_est.sdc), and gated branches are balanced in
# levels against the free ones. The arguments replace the stock set.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 24 \
  -buf_list {$(CTS_BUF_LIST)}
# Gate groups are cut into parts of at most 40 um, width plus height, each
# with its own copy of the gate (flow/clock_gates.tcl).
export ALF_GATE_SPAN = 40
export ALF_GATE_MIN_SINKS = 4
export HOLD_SLACK_MARGIN = 10
# Setup after the tree and after global routing is repaired to a margin,
# because the fourth routing run lost 20 ps from global to detailed routing
# and the ECO's route on the routed database did not converge.
export SETUP_SLACK_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_layers.tcl
# Detailed routing is slow at this size: with the spread placement of the
# third routing run its first iteration took 37 minutes on 14 threads and
# 58 on 8, and left 29,785 violations, at a peak of 37 to 39 GB of the
# machine's 47. The router is given up to 40 iterations and stops
# earlier once clean.
export DETAILED_ROUTE_END_ITERATION = 40
# The ECO stage on the routed database is a stage of its own
# (`make flow-eco`, flow/eco.tcl), between detailed routing and the
# finishing stages. Its setup repair aims above zero to leave the Vt swap
# after sign-off some slack.
export ECO_SETUP_MARGIN = 10
# The ECO's electrical repair aims 20% under the slew and capacitance
# limits. In the sixth routing run the ECO's new detailed route raised
# load-pin slews by up to 23% over those of the route that the repair had
# read (280 to 345 ps on a 106-load net, on the sign-off's SS extraction): a
# net repaired to 256 ps stays under the 320 ps limit after such a rise.
# A fanout limit of 64 was tried as well and taken out again (flow/eco.tcl).
export ECO_SLEW_MARGIN = 20
# The kit has no antenna rules, so antenna repair adds no routing rounds.

# FINISHING
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_.*
# M8 and M9 carry only the supply straps. The platform gives them no
# resistance, which stops the final drop analysis, so the extraction rules'
# figures are set before it.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_rc.tcl
