# ECO STAGE
# Runs flow/eco.tcl on the detailed route saved as 5_2_route_drt.odb and
# writes the step's 5_2_route.odb again, which the finishing stages read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
