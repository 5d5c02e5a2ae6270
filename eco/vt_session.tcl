source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ONE CORNER, ONE MODE
# With several corners loaded the timer mixes their clock latencies, so each
# session times exactly one.
if {[llength $::env(CORNERS)] != 1} {
  error "Vt ECO: a session times one corner, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set mode $::env(ECO_MODE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# A slack or slew within a tenth of a picosecond of its frozen value counts
# as unchanged, since the electrical report rounds to 0.01 ps.
set tolerance 0.1
set rejected [dict create]
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# SWAP LIST
# One line per swapped instance: name, master in the frozen database, new master.
proc read_swaps {file} {
  set swaps [dict create]
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength [split $line "\t"]] != 3} {
      close $stream
      error "Vt ECO: unreadable line in $file: $line"
    }
    lassign [split $line "\t"] name start new
    dict set swaps $name [list $start $new]
  }
  close $stream
  return $swaps
}

proc write_swaps {file swaps} {
  set stream [open $file w]
  dict for {name masters} $swaps {
    puts $stream [join [list $name {*}$masters] "\t"]
  }
  close $stream
}

# SWAPS IN THE TIMER
proc set_master {name master} {
  set inst [sta::find_instance $name]
  set cell [sta::find_liberty_cell $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "Vt ECO: no instance $name or no cell $master"
  }
  if {![replace_cell $inst $cell]} {
    error "Vt ECO: $master does not fit $name"
  }
}

proc swap_to_rvt {names} {
  global swaps
  foreach name $names {
    set start [[[sta::find_instance $name] liberty_cell] name]
    set new [rvt_twin $start]
    set_master $name $new
    dict set swaps $name [list $start $new]
  }
}

# A cell swapped back is not offered again in the same session.
proc swap_back {names} {
  global swaps rejected
  foreach name $names {
    set_master $name [lindex [dict get $swaps $name] 0]
    dict unset swaps $name
    dict set rejected $name 1
  }
}

proc rvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base]} {
    error "Vt ECO: $master has no RVT twin"
  }
  return ${base}_ASAP7_75t_R
}

# SHARES
# Counted as in the project's Vt check: every standard cell but taps, fill and
# decap cells.
proc vt_counts {} {
  global block physical_types
  set counts {R 0 L 0 SL 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc rvt_share {} {
  set counts [vt_counts]
  return [expr {100.0 * [dict get $counts R] / [tcl::mathop::+ {*}[dict values $counts]]}]
}

# PARASITICS
# Swapping a flavour keeps every wire, so the frozen database's extraction
# holds for the swapped one. The placement estimate serves only the
# development run on the clock-tree database.
proc load_parasitics {} {
  switch -- $::env(ECO_PARASITICS) {
    extracted {
      read_spef $::env(ECO_START_SPEF)
    }
    placement {
      # The timer drops an estimated net's parasitics when a cell on it is
      # replaced, and read ones it keeps, so the estimate is written out and
      # read back.
      source $::env(PLATFORM_DIR)/setRC.tcl
      set estimate $::env(RESULTS_DIR)/vt_eco_placement.spef
      estimate_parasitics -placement -spef_file $estimate
      read_spef $estimate
    }
    default {
      error "Vt ECO: ECO_PARASITICS is '$::env(ECO_PARASITICS)', not extracted or placement"
    }
  }
}

# CONSTRAINTS
# The committed SDC of the mode, read after the parasitics so that the port
# budgets count from this layout's mean clock arrival, as at sign-off.
proc load_constraints {} {
  global mode
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG whose SE input is held at 1,
  # which leaves every register behind a clock gate untimed in shift. The
  # shift value of scan_en is therefore set on the scan flops' SE pins and
  # the port is left free, so that the gates pass the clock.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    if {[llength $scan_enables] == 0} {
      error "Vt ECO: no scan flop found for the shift mode"
    }
    set_case_analysis 1 $scan_enables
  }
}

# CANDIDATES
# Logic cells of the L and SL flavours outside the clock network, each with
# the worst setup slack through its pins.
proc candidate_slacks {} {
  global rejected
  set slacks {}
  foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || ![regexp {_ASAP7_75t_(L|SL)$} [$cell name]]} {
      continue
    }
    if {[dict exists $rejected [get_full_name $inst]]} {
      continue
    }
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set worst 1e30
    set clock_cell 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::is_clock $pin]} {
        if {[$pin is_driver]} {
          set clock_cell 1
        }
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    $pins finish
    if {!$clock_cell} {
      lappend slacks [list [get_full_name $inst] $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $slacks]
}

# VIOLATIONS
# An endpoint fails when its slack is below the margin and below its own
# slack in the frozen database, so that a miss the ECO did not make is never
# blamed on it. Keys are the endpoint and the check. The timer frees its
# paths at the next search, so the suspects of a failure are taken at once.
proc ends_below {delay margin {judged 0} {before {}}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    set key "[get_full_name [[$path_end vertex] pin]] $delay"
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $found $key] && $slack >= [lindex [dict get $found $key] 0]} {
      continue
    }
    if {!$judged} {
      dict set found $key [list $slack {}]
    } elseif {![dict exists $before $key] || $slack < [dict get $before $key] - $::tolerance} {
      dict set found $key [list $slack [path_suspects $path_end $delay]]
    }
  }
  return $found
}

# Slew, capacitance and fanout against Liberty's and the SDC's limits, from
# the timer's own table. A line that is not understood stops the session.
proc electrical_below {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 1000000
  set text [sta::redirect_string_end]
  set found {}
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit value slack]} {
      dict set found "$name $check" $slack
      continue
    }
    error "Vt ECO: unparsed line of the electrical report: $line"
  }
  return $found
}

proc baseline {} {
  global setup_margin hold_margin
  set before [dict create]
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    dict for {key found} [ends_below $delay $margin] {
      dict set before $key [lindex $found 0]
    }
  }
  dict for {key slack} [electrical_below] {
    dict set before $key $slack
  }
  return $before
}

proc failures {before} {
  global setup_margin hold_margin
  set failed [ends_below max $setup_margin 1 $before]
  set failed [dict merge $failed [ends_below min $hold_margin 1 $before]]
  dict for {key slack} [electrical_below] {
    if {![dict exists $before $key] || $slack < [dict get $before $key] - $::tolerance} {
      dict set failed $key [list $slack [pin_suspects [lindex $key 0]]]
    }
  }
  return $failed
}

# SUSPECTS
# The swapped cells that can have made a failure. Setup: every cell of the
# worst path and the side loads of its nets, the capture register, and the
# registers that share its clock net, whose lighter clock pins bring its
# clock earlier. Hold: the capture
# register, the registers that share the launch clock net, and the side
# loads of the path's nets, whose lighter pins speed the path. Electrical:
# the loads of the net and the drivers up to four levels back, since a slow
# edge passes through the cells after it.

# Every swapped cell on a path below the setup margin, which takes a whole
# group of failing paths back in one round.
proc slow_swapped {} {
  global swaps setup_margin
  set names {}
  foreach name [dict keys $swaps] {
    set pins [[sta::find_instance $name] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![sta::is_clock $pin]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $setup_margin} {
          lappend names $name
          break
        }
      }
    }
    $pins finish
  }
  return $names
}

# Names are the timer's, which the database stores with its brackets escaped.
proc net_insts {pin} {
  set names {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_top_level_port]} {
      lappend names [get_full_name [$other instance]]
    }
  }
  $pins finish
  return $names
}

proc clock_net_insts {inst} {
  set names {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [sta::is_clock $pin]} {
      lappend names {*}[net_insts $pin]
    }
  }
  $pins finish
  return $names
}

proc only_swapped {names} {
  global swaps
  set swapped {}
  foreach name [lsort -unique $names] {
    if {[dict exists $swaps $name]} {
      lappend swapped $name
    }
  }
  return $swapped
}

proc path_suspects {path_end delay} {
  set capture [[[$path_end vertex] pin] instance]
  set names [list [get_full_name $capture]]
  set path_pins [[$path_end path] pins]
  if {$delay eq "max"} {
    # The side loads of the path's nets too: a swapped load changes the pin
    # capacitance that a driver on the path sees.
    foreach pin $path_pins {
      if {![$pin is_top_level_port]} {
        lappend names [get_full_name [$pin instance]]
      }
      if {[$pin is_driver] && ![sta::is_clock $pin]} {
        lappend names {*}[net_insts $pin]
      }
    }
    lappend names {*}[clock_net_insts $capture]
    # The timer gives an output the worst slew over all its input arcs, so a
    # slower edge at a side input of a path cell slows the path's next
    # stage. On the ninth routing run's database such a side input took
    # 1.3 ps from a path whose own cells and loads were unchanged. Taken for
    # every failure, the side inputs' cones swapped back 4,000 to 6,000 cells
    # a step there, so they are searched only when the path itself holds no
    # swapped cell.
    if {[llength [only_swapped $names]] == 0} {
      foreach pin $path_pins {
        if {[$pin is_driver] && ![sta::is_clock $pin] && ![$pin is_top_level_port]} {
          lappend names {*}[side_input_suspects [$pin instance] $path_pins]
        }
      }
    }
  } else {
    # The path runs back from the endpoint, so the first clock pin met is
    # the launch register's.
    set on_path {}
    foreach pin $path_pins {
      if {[sta::is_clock $pin] && [$pin is_load] && ![$pin is_top_level_port]} {
        lappend names {*}[clock_net_insts [$pin instance]]
        break
      }
      if {![$pin is_top_level_port]} {
        dict set on_path [get_full_name [$pin instance]] 1
      }
    }
    foreach pin $path_pins {
      if {[sta::is_clock $pin]} {
        break
      }
      if {[$pin is_driver]} {
        foreach other [net_insts $pin] {
          if {![dict exists $on_path $other]} {
            lappend names $other
          }
        }
      }
    }
  }
  return [only_swapped $names]
}

# The drivers of a path cell's inputs that are not on the path, up to
# SIDE_LEVELS levels back, with the loads of each net they drive, since a
# swapped load slows its driver's edge as well.
set side_levels 3

proc side_input_suspects {inst path_pins} {
  global side_levels
  set on_path [dict create]
  foreach pin $path_pins {
    dict set on_path [get_full_name $pin] 1
  }
  set names {}
  set drivers {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set input [$pins next]
    if {[$input is_load] && ![sta::is_clock $input] && ![dict exists $on_path [get_full_name $input]]} {
      lappend names {*}[net_insts $input]
      lappend drivers {*}[net_drivers $input]
    }
  }
  $pins finish
  for {set level 1} {$level < $side_levels && [llength $drivers] > 0} {incr level} {
    set upstream {}
    foreach driver [lsort -unique $drivers] {
      set pins [$driver pin_iterator]
      while {[$pins has_next]} {
        set input [$pins next]
        if {[$input is_load] && ![sta::is_clock $input]} {
          lappend names {*}[net_insts $input]
          lappend upstream {*}[net_drivers $input]
        }
      }
      $pins finish
    }
    set drivers $upstream
  }
  return $names
}

proc pin_suspects {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "Vt ECO: electrical report names $name, which is no pin"
  }
  set names [net_insts $pin]
  set drivers [net_drivers $pin]
  for {set level 0} {$level < 4 && [llength $drivers] > 0} {incr level} {
    set upstream {}
    foreach driver $drivers {
      lappend names [get_full_name $driver]
      set pins [$driver pin_iterator]
      while {[$pins has_next]} {
        set input [$pins next]
        if {[$input is_load] && ![sta::is_clock $input]} {
          lappend upstream {*}[net_drivers $input]
        }
      }
      $pins finish
    }
    set drivers [lsort -unique $upstream]
  }
  return [only_swapped $names]
}

proc net_drivers {pin} {
  set drivers {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ![$other is_top_level_port]} {
      lappend drivers [$other instance]
    }
  }
  $pins finish
  return $drivers
}

# MEND
# Swapped cells behind a failure go back to their own flavour, and the design
# is timed again, until nothing fails that the frozen database passed. A
# failure with no swapped cell behind it stops the session.
proc mend {before label} {
  set restored 0
  for {set round 1} {$round <= 20} {incr round} {
    set failed [failures $before]
    if {[dict size $failed] == 0} {
      puts [format "%-12s mend: %d cells swapped back in %d rounds" $label $restored [expr {$round - 1}]]
      return $restored
    }
    set back {}
    set orphans {}
    if {[llength [dict filter $failed key "* max"]] > 0} {
      set back [slow_swapped]
    }
    dict for {key found} $failed {
      lassign $found slack names
      if {[llength $names] == 0 && !([lindex $key 1] eq "max" && [llength $back] > 0)} {
        lappend orphans "$key [format %.2f $slack]"
      }
      lappend back {*}$names
    }
    if {[llength $orphans] > 0} {
      error "Vt ECO: [llength $orphans] failures with no swapped cell behind them: [lrange $orphans 0 9]"
    }
    set back [lsort -unique $back]
    puts [format "%-12s mend round %d: %d failures, %d cells swapped back" $label $round [dict size $failed] [llength $back]]
    swap_back $back
    incr restored [llength $back]
  }
  error "Vt ECO: failures left after 20 rounds of swapping back"
}

# SUMMARY
proc worst {delay} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set slack 1e30
  foreach path_end $path_ends {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}

proc summary {label} {
  global mode corner
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "%-8s %-6s %-6s setup %8.2f ps  hold %8.2f ps  RVT %6.2f%%  LVT %6.2f%%  SLVT %6.2f%%" \
    $label $mode $corner [worst max] [worst min] \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  puts $line
  return $line
}
