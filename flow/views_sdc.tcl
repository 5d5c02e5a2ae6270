source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

foreach corner $::env(CORNERS) spef $::env(VIEWS_SPEF) {
  read_spef -corner $corner $spef
}

# The mode's SDC is written out as the timer holds it, so that the port
# delays name their reference registers and the crossings their endpoints,
# and the result needs none of the project's Tcl.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min
