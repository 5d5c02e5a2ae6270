source $::env(PROJECT_ROOT)/eco/vt_session.tcl

# FROZEN DATABASE
set listed [read_swaps $::env(ECO_SWAPS)]
set swaps [dict create]
load_parasitics
load_constraints
set before [baseline]
set report [list [summary frozen]]

# SWAPPED
dict for {name masters} $listed {
  lassign $masters start new
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || [[$inst liberty_cell] name] ne $start} {
    error "Vt ECO: $name is not a $start in [file tail $::env(ECO_START_ODB)]"
  }
  set_master $name $new
  dict set swaps $name $masters
}
lappend report [summary swapped]
set restored [mend $before "$mode $corner"]
if {$restored > 0} {
  lappend report [summary mended]
  write_swaps $::env(ECO_SWAPS) $swaps
}

# RESULT
set stream [open $::env(REPORTS_DIR)/vt_eco_${mode}_${corner}.rpt w]
puts $stream [join $report "\n"]
puts $stream "$restored cells swapped back"
close $stream
set stream [open $::env(ECO_CHANGES) w]
puts $stream $restored
close $stream
