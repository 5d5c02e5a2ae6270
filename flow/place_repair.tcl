source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc

# SETUP REPAIR, IDEAL CLOCKS
# The stock flow repairs setup only after the clock tree. This pass gives the
# figure that placement alone can reach, and its database is not used further.
estimate_parasitics -placement
repair_timing_helper -setup

write_db $::env(RESULTS_DIR)/3_4_place_repaired.odb
