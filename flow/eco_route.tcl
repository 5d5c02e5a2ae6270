# ECO STAGE, DETAILED ROUTE
# A session without the timer and the extracted parasitics, so that the
# router has the machine's memory. The global routes of the touched nets are
# stored in the database, and every other net keeps its detailed wire.
# ECO_ROUTE_INPUT names the database and ECO_ROUTE_CHANGES the repair's
# count of changes. With ECO_ROUTE_FULL = 1 every wire is removed first and
# the router takes the whole block from its global routes: the fallback of
# the make target when the route that keeps the wires fails or leaves
# violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_CHANGES)]
set changes [string trim [read $stream]]
close $stream
if {$changes == 0} {
  puts "ECO: no change, the detailed route stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

if {$::env(ECO_ROUTE_FULL)} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: the whole block is routed again"
}
eco_wire_report $block "ECO route"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set start [clock seconds]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations after [expr {([clock seconds] - $start) / 60}] min"
if {$violations > 0} {
  error "ECO route: $violations violations remain"
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
