# ECO STAGE, REPAIR
# One round of flow/eco.tcl on the detailed route ECO_INPUT. Writes the
# repaired database with its new global routes as ECO_STEM_grt.odb, which
# flow/eco_route.tcl routes in detail, and the count of changes as
# ECO_STEM.changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco.tcl
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_grt.odb
set stream [open $::env(RESULTS_DIR)/$::env(ECO_STEM).changes w]
puts $stream $::eco_changes
close $stream
