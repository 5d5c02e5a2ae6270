# ECO STAGE, SECOND ROUND, DETAILED ROUTE
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco2_grt.odb 5_1_grt.sdc

set stream [open $::env(RESULTS_DIR)/5_2_route_eco2.changes]
set changes [string trim [read $stream]]
close $stream
if {$changes == 0} {
  puts "ECO round 2: no change, the detailed route stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco2_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco2_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
