# ECO ON THE ROUTED DATABASE
# Sourced by flow/eco_run.tcl (make flow-eco) on the database that detailed
# routing wrote. On extracted parasitics: slew and capacitance repair, setup
# repair, and hold repair that takes no setup slack. Only new and resized
# cells move, and only the nets on their pins or with changed pins are routed
# again. Every other net keeps its detailed wire, and the detailed router
# routes the open nets in a session of its own (flow/eco_route.tcl).
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# As in the flow, the test ports stay free so that repair sees their nets.
unset_case_analysis [get_ports {scan_en test_mode}]

# EXTRACTED PARASITICS
# One set of extraction rules serves both corners, as in the final report.
# M8 and M9 get the extraction rules' resistance (flow/final_rc.tcl). The
# extraction runs in a session of its own (flow/eco_extract.tcl), which
# leaves the wires of the database as the router wrote them.
source $::env(PROJECT_ROOT)/flow/final_rc.tcl
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
proc eco_extract {} {
  read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
}

proc eco_report {label} {
  puts "ECO $label, worst over both corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

eco_extract
eco_report before

# NOTHING TO REPAIR
# A route that meets setup, hold and the electrical limits on the ECO's own
# extraction is passed on unchanged, so that its detailed route stands.
set ::eco_changes -1
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [sta::max_slew_violation_count] == 0 \
    && [sta::max_capacitance_violation_count] == 0 && [sta::max_fanout_violation_count] == 0} {
  puts "ECO: setup, hold and electrical limits met, nothing to repair"
  set ::eco_changes 0
  return
}

# STARTING STATE
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}

# REPAIR
# The repair sees the extracted parasitics of every net it leaves alone.
set start_guides [eco_guide_snapshot $block]
global_route -start_incremental
# Setup is repaired to a margin of its own, because the Vt swap that follows
# the block's sign-off spends setup slack on these paths.
# Slew and capacitance are repaired to a margin under their limits, because
# the detailed route that follows is a new one: in the sixth routing run it
# raised the worst load-pin slew of a 106-load select net from 280 to 345 ps
# at SS, and the electrical check failed on that net alone (flow/config.mk).
# No fanout limit is set: new nets have no parasitics in this session, and
# with a limit of 64 the repair hung 64 loads on single BUFx3 cells, which
# the new route left at up to 420 ps of slew and 41 ps short of setup.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Hold buffers are the last cells added: the electrical repair runs again
# after them, and hold once more for any cell that it resized.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORTS_DIR)/5_2_route_eco_electrical.rpt

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $start_master {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: [llength $changed] cells new or resized, $removed removed"
set ::eco_changes [expr {[llength $changed] + $removed}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a new or resized cell loses its wires, and so does every net
# whose pins the repair changed, such as one that lost a buffer.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets with new global routes"
global_route -end_incremental
set regrouted [eco_guide_changes $block $start_guides $touched]
puts "ECO: $regrouted other nets got new global routes and lose their wires too"
eco_wire_report $block "ECO"
