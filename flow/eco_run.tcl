# ECO STAGE, REPAIR
# Runs flow/eco.tcl on the detailed route saved as 5_2_route_drt.odb and
# writes the repaired database with its new global routes, which
# flow/eco_route.tcl routes in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_grt.odb
set stream [open $::env(RESULTS_DIR)/5_2_route_eco.changes w]
puts $stream $::eco_changes
close $stream
