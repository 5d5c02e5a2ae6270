# ECO STAGE, SECOND ROUND
# Repairs what the first round's new detailed route left, on the extraction
# of that route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco1.odb 5_1_grt.sdc
set block [ord::get_db_block]

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PROJECT_ROOT)/flow/final_rc.tcl

source $::env(PROJECT_ROOT)/flow/eco_guides.tcl

# PARASITICS
# Extracted in a session of its own (flow/eco_extract.tcl), which leaves the
# wires of the database as the router wrote them.
read_spef $::env(RESULTS_DIR)/5_2_route_eco2.spef

proc eco_report {label} {
  puts "ECO round 2 $label, worst over both corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
eco_report before

# CLOCK GROUPS
# The registers' clock groups are balanced on this extraction
# (flow/clock_balance.tcl); the skew over the registers is measured first.
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
set clock_groups [cb_groups]
lassign [cb_measure $clock_groups] clock_means clock_summary
cb_report before $clock_summary
set clock_spread [expr {max([dict get $clock_summary slow skew], [dict get $clock_summary fast skew])}]

# NOTHING TO REPAIR
set changes -1
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $::env(HOLD_SLACK_MARGIN)
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && $clock_spread <= $::env(CLOCK_BALANCE_WINDOW)} {
  puts "ECO round 2: setup, hold margin, electrical limits and clock groups met, nothing to repair"
  set changes 0
}

if {$changes != 0} {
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
  # first round's BUFx2 wire buffers drive loads up to 82 um away through
  # 44 fF of routed wire, and their loads stayed at up to 418 ps after it.
  set report $::env(REPORTS_DIR)/5_2_route_eco2_slew_before.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers [dict create]
  foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      if {abs([get_property [get_pins $pin] slew_max] - $slew) > 0.2} {
        error "ECO round 2: slew of $pin reads [get_property [get_pins $pin] slew_max] against $slew in the report"
      }
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      dict set drivers [get_full_name [$driver instance]] [expr {$limit * (100 - $::env(ECO2_SLEW_MARGIN)) / 100.0}]
    } elseif {[regexp {VIOLATED} $line]} {
      error "ECO round 2: unparsed slew line '$line'"
    }
  }
  set sized 0
  dict for {name target} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      puts "ECO round 2: $name ($master) is no buffer and is left to repair_design"
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    foreach size {4f 6f 12f 16f} {
      replace_cell $name BUFx${size}_ASAP7_75t_$flavour
      set worst 0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $target} {
        break
      }
    }
    puts [format "ECO round 2: %s %s -> %s, worst load slew %.1f (target %.1f)" $name $master \
      [[$inst getMaster] getName] $worst $target]
    incr sized
  }
  puts "ECO round 2: $sized buffers sized up on long nets"

  # Late clock groups get faster cells while the extraction is still valid
  # for every net.
  cb_fast

  # Placement estimates come first and the extraction is read again, so that
  # a net that the repair creates or changes below is estimated from its
  # Steiner tree. Without them such a net has no wire at all, which is how
  # the first round came to size its wire buffers as BUFx2.
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/5_2_route_eco2.spef
  eco_report sized

  # Early clock groups get buffers behind their heads, before the repair,
  # so that it times setup and hold on the balanced tree.
  cb_pad_step
  eco_report balanced

  repair_design -slew_margin $::env(ECO2_SLEW_MARGIN) -cap_margin $::env(ECO2_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_design -slew_margin $::env(ECO2_SLEW_MARGIN) -cap_margin $::env(ECO2_SLEW_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  eco_report repaired
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_2_route_eco2_electrical.rpt

  # LEGALIZATION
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
  puts "ECO round 2: [llength $changed] cells new or resized, $removed removed"
  set changes [expr {[llength $changed] + $removed}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  # Nets on new or resized cells, and nets whose pins changed, get new
  # global routes.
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
  puts "ECO round 2: [dict size $touched] nets with new global routes"
  global_route -end_incremental
  set regrouted [eco_guide_changes $block $start_guides $touched]
  puts "ECO round 2: $regrouted other nets got new global routes and lose their wires too"
  eco_wire_report $block "ECO round 2"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco2_grt.odb
set stream [open $::env(RESULTS_DIR)/5_2_route_eco2.changes w]
puts $stream $changes
close $stream
