# ECO STAGE, EXTRACTION
# Extracts the detailed route named by ECO_EXTRACT_ODB into the SPEF named by
# ECO_SPEF, in a session of its own that writes no database, so that the
# repair session reads the extraction and passes its input's wires on as
# they are. The extractor orders the wires of every net that it reads, and a
# database written after it no longer routes with those wires kept: on the
# platform's small design (gcd, 432 routed nets), the ECO route of a
# database written after extraction stopped with DRT-0206 (checkConnectivity
# break on 49 nets, 2 of them touched), while the same ECO read from a SPEF
# routed clean (make eco-route-probe, tests/eco_route).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
