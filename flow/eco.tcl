# ECO ON THE ROUTED DATABASE, ONE ROUND
# Sourced by flow/eco_run.tcl (make flow-eco) on a detailed route: the
# flow's own (first round) or the first round's (second round). ECO_LABEL
# names the round in the log, ECO_SPEF is the extraction of the input made
# in a session of its own (flow/eco_extract.tcl), which leaves the wires of
# the database as the router wrote them, and ECO_STEM names the reports.
#
# A route that meets the sign-off's limits on this extraction is passed on
# unchanged: setup and hold slack at or above zero at both corners, no pin
# over the slew or capacitance limit, and the skew over the core_clk
# registers within the project's own clock check (ECO_SKEW_LIMIT). Else the
# round sizes up buffers on long nets, balances the registers' clock groups
# while their skew is over the limit (flow/clock_balance.tcl), and repairs
# slew, capacitance, wire length, setup and hold to their margins. Only new and resized cells move, and every net on them or
# with changed pins gets a new global route.
#
# The round sets ::eco_changes: the number of cells new, resized or removed,
# 0 when nothing was to be repaired.
set block [ord::get_db_block]
set label $::env(ECO_LABEL)

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# As in the flow, the test ports stay free so that repair sees their nets.
unset_case_analysis [get_ports {scan_en test_mode}]
# One set of extraction rules serves both corners, as in the final report.
# M8 and M9 get the extraction rules' resistance (flow/final_rc.tcl).
source $::env(PROJECT_ROOT)/flow/final_rc.tcl
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl

read_spef $::env(ECO_SPEF)

proc eco_report {label} {
  puts "$label, worst over both corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report "$label before"

# CLOCK GROUPS
# The skew over the registers is measured first, as the project's clock
# check measures it (max less min arrival over the core_clk registers).
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
set clock_groups [cb_groups]
lassign [cb_measure $clock_groups] clock_means clock_summary
cb_report before $clock_summary
set clock_spread [expr {max([dict get $clock_summary slow skew], [dict get $clock_summary fast skew])}]

# NOTHING TO REPAIR
# The acceptance is the sign-off's own limits, not the repair's margins: a
# repair to a margin on this session's estimates is followed by a new
# detailed route, which reads some paths lower (the ninth routing run's
# second round repaired hold to +10.0 ps, and its route gave +6.3 ps), so a
# test at the margin would route again after every round.
set ::eco_changes -1
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && $clock_spread <= $::env(ECO_SKEW_LIMIT)} {
  puts "$label: setup, hold, electrical limits and register skew met, nothing to repair"
  set ::eco_changes 0
  return
}

set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}

# REPAIR
set start_guides [eco_guide_snapshot $block]
global_route -start_incremental

# LONG NETS
# A buffer that drives a load over the slew limit is sized up, one drive
# strength at a time, until every load of its net is under the repair's
# target on the extracted wire. repair_design leaves such nets alone: the
# first round of the seventh routing run sized its wire buffers as BUFx2,
# which drove loads up to 82 um away through 44 fF of routed wire, and their
# loads stayed at up to 418 ps after it.
set report $::env(REPORTS_DIR)/$::env(ECO_STEM)_slew_before.rpt
report_check_types -max_slew -violators -digits 1 > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set drivers [dict create]
foreach line $lines {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
    if {abs([get_property [get_pins $pin] slew_max] - $slew) > 0.2} {
      error "$label: slew of $pin reads [get_property [get_pins $pin] slew_max] against $slew in the report"
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "$label: net [get_full_name $net] of $pin has [llength $driver] drivers"
    }
    set sta_inst [$driver instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    dict set drivers [$inst getName] [list $inst $sta_inst [expr {$limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]]
  } elseif {[regexp {VIOLATED} $line]} {
    error "$label: unparsed slew line '$line'"
  }
}
set sized 0
dict for {name entry} $drivers {
  lassign $entry inst sta_inst target
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    puts "$label: $name ($master) is no buffer and is left to repair_design"
    continue
  }
  set output [get_pins -of_objects $sta_inst -filter "direction==output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]
  foreach size {4f 6f 12f 16f} {
    replace_cell $sta_inst BUFx${size}_ASAP7_75t_$flavour
    set worst 0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $target} {
      break
    }
  }
  puts [format "%s: %s %s -> %s, worst load slew %.1f (target %.1f)" $label $name $master \
    [[$inst getMaster] getName] $worst $target]
  incr sized
}
puts "$label: $sized buffers sized up on long nets"

# CLOCK BALANCE
# Only while the skew over the registers is over the limit: on a tree that
# is already within it the balance moves no closer (the eleventh routing
# run's second round added 209 buffers and took the skew at SS from 38.3 to
# 40.5 ps). Late clock groups get faster cells while the extraction is still
# valid for every net.
set balance [expr {$clock_spread > $::env(ECO_SKEW_LIMIT)}]
if {$balance} {
  cb_fast
} else {
  puts "$label: register skew [format %.1f $clock_spread] ps within $::env(ECO_SKEW_LIMIT) ps, no clock balance"
}

# Placement estimates come first and the extraction is read again, so that
# a net that the repair creates or changes below is estimated from its
# Steiner tree. Without them such a net has no wire at all, which is how
# the seventh run's first round came to size its wire buffers as BUFx2.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
eco_report "$label sized"

# Early clock groups get buffers behind their heads, before the repair,
# so that it times setup and hold on the balanced tree.
if {$balance} {
  cb_pad_step
  eco_report "$label balanced"
}

# Setup is repaired to a margin of its own, because the Vt swap that follows
# the block's sign-off spends setup slack on these paths. Slew and
# capacitance are repaired to a margin under their limits, because the
# detailed route that follows is a new one: in the sixth routing run it
# raised the worst load-pin slew of a 106-load select net from 280 to 345 ps
# at SS (flow/config.mk). No fanout limit is set: new nets have no extracted
# parasitics in this session, and with a limit of 64 the seventh run's
# repair hung 64 loads on single BUFx3 cells, which the new route left at up
# to 420 ps of slew and 41 ps short of setup.
# Wires longer than ECO_MAX_WIRE get repeaters. The repair buffers a net by
# its Steiner tree, where a long two-pin net is within the limits, while its
# load may be far over them on the extracted wire: in the eleventh routing
# run a BUFx16f drove a load 157 um away at 406.8 ps, which no size of the
# driver changes, and both rounds left it. The limit lies just under the
# repeater distance of the resizer's own buffers (151 um, RSZ-0065).
set repair_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE) -verbose]
repair_design {*}$repair_args
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Hold buffers are the last cells added: the electrical repair runs again
# after them, and hold once more for any cell that it resized.
repair_design {*}$repair_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "$label repaired"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/$::env(ECO_STEM)_electrical.rpt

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
puts "$label: [llength $changed] cells new or resized, $removed removed"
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
puts "$label: [dict size $touched] nets with new global routes"
global_route -end_incremental
set regrouted [eco_guide_changes $block $start_guides $touched]
puts "$label: $regrouted other nets got new global routes and lose their wires too"
eco_wire_report $block $label
