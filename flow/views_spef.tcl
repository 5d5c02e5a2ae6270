source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set spef $::env(VIEWS_SPEF)

# PARASITICS
# The development switch times a placed database from placement estimates.
# Otherwise the database must be routed, so that a placed one is never
# handed off with estimates.
if {$::env(VIEWS_ESTIMATE) eq "1"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "$::env(VIEWS_ODB) has no detailed routes to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
