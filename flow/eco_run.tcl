# ECO STAGE ALONE
# Runs flow/eco.tcl on the routed database that detailed routing saved, and
# writes the step's output as detailed routing would have.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::eco_from_saved_route 1
source $::env(PROJECT_ROOT)/flow/eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
