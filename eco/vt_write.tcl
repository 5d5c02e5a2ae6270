source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS
# The flavours share footprints and pins, so every wire stays where it is.
# The list holds the timer's names, which the database stores with its
# brackets escaped.
set count 0
set stream [open $::env(ECO_SWAPS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name start new
  set timer_inst [sta::find_instance $name]
  set master [$db findMaster $new]
  if {$timer_inst eq "NULL" || $master eq "NULL"} {
    error "Vt ECO: cannot swap $name from $start to $new"
  }
  set inst [sta::sta_to_db_inst $timer_inst]
  if {[[$inst getMaster] getName] ne $start} {
    error "Vt ECO: $name is not a $start"
  }
  if {![$inst swapMaster $master]} {
    error "Vt ECO: $new does not fit $name"
  }
  incr count
}
close $stream
puts "$count cells swapped"
global_connect

# VIEWS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc

# PARASITICS
# Extracted as in the flow's final report, with the supply layers' resistance set first.
if {$::env(ECO_PARASITICS) eq "extracted"} {
  source $::env(PROJECT_ROOT)/flow/final_rc.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
}
