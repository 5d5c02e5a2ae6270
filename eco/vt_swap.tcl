source $::env(PROJECT_ROOT)/eco/vt_session.tcl

set swaps [dict create]
load_parasitics
load_constraints
set before [baseline]
set report [list [summary frozen]]

# SWAP BY SLACK
# Each step swaps the cells with at least its slack, those with the most
# first, until RVT reaches its goal. RVT is about 40% slower than LVT at SS,
# so a path can take a whole swap only with a large share of its period to
# spare, and the steps come down slowly towards the margin.
set counts [vt_counts]
set goal [expr {int(ceil($::env(ECO_RVT_GOAL) * [tcl::mathop::+ {*}[dict values $counts]] / 100.0))}]
foreach floor $::env(ECO_SLACK_STEPS) {
  set need [expr {$goal - [dict get [vt_counts] R]}]
  if {$need <= 0} {
    break
  }
  set taken {}
  foreach entry [candidate_slacks] {
    lassign $entry name slack
    if {$slack < $floor || [llength $taken] >= $need} {
      break
    }
    lappend taken $name
  }
  swap_to_rvt $taken
  puts [format "step %6.1f ps: %d cells swapped" $floor [llength $taken]]
  mend $before "step $floor"
  lappend report [summary "$floor ps"]
}

# RESULT
lappend report [summary swapped]
write_swaps $::env(ECO_SWAPS) $swaps
set stream [open $::env(REPORTS_DIR)/vt_eco_swap.rpt w]
puts $stream [join $report "\n"]
close $stream
puts "[dict size $swaps] cells swapped to RVT"
if {[rvt_share] < $::env(ECO_RVT_FLOOR)} {
  error [format "Vt ECO: RVT reached %.2f%% of cells, below %s%%" [rvt_share] $::env(ECO_RVT_FLOOR)]
}
