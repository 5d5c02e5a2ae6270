# ECO STAGE, THIRD ROUND: SLEW AT THE REGISTERS' CLOCK PINS
# The sign-off bounds the slew at every register clock pin at the typical
# corner (60 ps), which the flow's own corners, slow and fast, do not time.
# The twelfth routing run's second round met every limit of the flow, and
# its sign-off run failed on one pin: u_stats.g_slice[2].addend_word[7]
# read 65.4 ps at TT, 74.3 ps at SS, on a leaf net of the tree whose BUFx8
# sits beside its other flop and drives this one 38 um away.
#
# This session times the round's input at TT alone (the make target loads
# the typical libraries) on its extraction (ECO_SPEF, written in a session
# of its own as in the other rounds). For each net with register or macro
# clock pins over ECO_CLOCK_SLEW_LIMIT less ECO_CLOCK_SLEW_MARGIN, a clock
# buffer (ECO_CLOCK_SLEW_BUFFER) goes midway between the net's driver and
# the centre of those pins and drives them, which halves the wire that each
# drive sees. Only the new buffers move in legalization; the changed nets,
# and any net whose global route changes with them, lose their wires and get
# new global routes. The round's route (flow/eco_route.tcl) then takes the
# whole block from its global routes, as in the other rounds, unless the
# make target is asked to keep the other wires (see flow/flow.mk).
#
# The buffer adds its delay to the clock of the pins that it drives: at the
# pin of the twelfth run, hold into it read +37.0 ps at FF and from it
# +53.8 ps on the sign-off's parasitics, so a delay of that cell shifts no
# hold path below zero there. The sign-off runs judge the result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
set block [ord::get_db_block]
set label $::env(ECO_LABEL)
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/final_rc.tcl
# Placement estimates first, then the extraction, as in flow/eco.tcl: a net
# that the buffers create or change is then estimated from its Steiner tree
# and every other net keeps the extraction.
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

set limit $::env(ECO_CLOCK_SLEW_LIMIT)
set bound [expr {$limit - $::env(ECO_CLOCK_SLEW_MARGIN)}]

# Clock pins of registers and macros over the bound, worst first.
proc clock_slew_over {bound} {
  set over {}
  set count 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock slew: no slew at [get_full_name $pin]"
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $bound} {
      lappend over [list $pin $slew]
    }
  }
  if {$count == 0} {
    error "clock slew: no register clock pin found"
  }
  return [list $count $worst [lsort -real -decreasing -index 1 $over]]
}

lassign [clock_slew_over $bound] count worst over
puts [format "%s before: %d clock pins, worst slew %.1f ps at TT, %d over %.1f ps (limit %.1f ps)" \
  $label $count $worst [llength $over] $bound $limit]
foreach item $over {
  lassign $item pin slew
  puts [format "%s: %s %.1f ps" $label [get_full_name $pin] $slew]
}

set changes 0
if {[llength $over] > 0} {
  # Pins over the bound, by net.
  set groups [dict create]
  foreach item $over {
    set pin [lindex $item 0]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$label: [get_full_name $pin] not found in the database"
    }
    set net [$iterm getNet]
    dict lappend groups [$net getName] $iterm
  }

  set start_pins [dict create]
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [llength [$net getITerms]]
  }
  set start_guides [eco_guide_snapshot $block]
  global_route -start_incremental

  set added {}
  set number 0
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "$label: net $name has no driving cell"
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set sx [expr {$sx / [llength $iterms]}]
    set sy [expr {$sy / [llength $iterms]}]
    set x [expr {($dx + $sx) / 2.0 / $dbu}]
    set y [expr {($dy + $sy) / 2.0 / $dbu}]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "$label: net $name not found by the timer"
    }
    incr number
    # insert_buffer appends a number to the names that it is given.
    set sta_inst [insert_buffer -buffer_cell $::env(ECO_CLOCK_SLEW_BUFFER) -net $sta_net -load_pins $pins \
      -location [list $x $y] -buffer_name clock_slew${number}_buf -net_name clock_slew${number}_net]
    if {$sta_inst eq "" || $sta_inst eq "NULL"} {
      error "$label: no buffer was inserted on $name"
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    lappend added $inst
    puts [format "%s: %s gets %s at (%.2f, %.2f) um, driver at (%.2f, %.2f), %d pins at (%.2f, %.2f)" \
      $label $name [$inst getName] $x $y [expr {$dx / $dbu}] [expr {$dy / $dbu}] [llength $iterms] \
      [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
  }

  # Only the new buffers move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "%s: %s legalized at (%.2f, %.2f) um" $label [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  set touched [dict create]
  foreach inst $added {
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
  puts "$label: [llength $added] buffers, [dict size $touched] nets with new global routes"
  global_route -end_incremental
  set regrouted [eco_guide_changes $block $start_guides $touched]
  puts "$label: $regrouted other nets got new global routes and lose their wires too"
  set changes [llength $added]

  lassign [clock_slew_over $bound] count worst over
  puts [format "%s after, Steiner estimates for the changed nets: worst clock-pin slew %.1f ps at TT, %d over %.1f ps" \
    $label $worst [llength $over] $bound]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_grt.odb
set stream [open $::env(RESULTS_DIR)/$::env(ECO_STEM).changes w]
puts $stream $changes
close $stream
