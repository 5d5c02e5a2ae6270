# ECO STAGE, REPAIR OF THE SECOND ROUND
# As flow/eco_run.tcl, and once the round has routed its changed nets
# globally, nets whose global routes run far longer than the way from their
# drivers to their loads are split (flow/eco_detour.tcl) before the round's
# detailed route. The first round's route of the twelfth routing run showed
# why: see flow/eco_detour.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco.tcl
if {$::eco_changes != 0} {
  source $::env(PROJECT_ROOT)/flow/eco_detour.tcl
  incr ::eco_changes [detour_passes $block $label $repair_args]
  eco_report "$label after detours"
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/$::env(ECO_STEM)_detour_electrical.rpt
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_grt.odb
set stream [open $::env(RESULTS_DIR)/$::env(ECO_STEM).changes w]
puts $stream $::eco_changes
close $stream
