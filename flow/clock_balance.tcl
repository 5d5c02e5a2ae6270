# CLOCK GROUP BALANCE
# Sourced by the ECO stage's second round, on the extraction of a detailed
# route, with placement estimates for the nets that it creates or changes.
#
# The core_clk registers fall into groups that share their clock gate, or
# their leaf buffer where no gate is above them. On the eighth routing run's
# extraction the arrivals within a group spread by 1.4 ps (median; 19 ps at
# most), and the groups' mean arrivals spread from 59 ps before the mean of
# all registers to 84 ps after it, at the slow corner. The tree builder
# balances on its own estimates, which placed the groups up to 65 ps away
# from where the extraction finds them; the offsets of the flow's first
# detailed route and of the final route, two full routes later, differ by
# 0.9 ps (standard deviation). So the groups are balanced here, on an
# extraction, and the balance carries to the next route.
#
# Two steps. cb_fast runs on the extraction alone, before placement
# estimates are set: groups more than the window after the mean of all
# registers get the SLVT flavour for their gate and the buffers below it (or
# for their leaf buffer, where no gate is above them), and so does every tree
# buffer above whose groups are all late. A swap keeps every pin, so the
# extracted wire stays valid. cb_pad_step runs once the estimates are set:
# every group whose mean lies more than half a step under the target gets
# one more buffer behind its head (the gate, or the leaf buffer), which
# drives the head's former loads. The resizer estimates the two nets that
# this changes from their Steiner trees; the nets above keep their extracted
# wire. The target is the latest group's mean, less half the window, at the
# slow corner.
#
# Settings (environment): CLOCK_BALANCE_WINDOW (ps), CLOCK_BALANCE_PASSES.

proc cb_get {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# The driver of a net, or "" for a port.
proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cb_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A clock net is a leaf net when it drives no buffer, gate or inverter of
# the tree, only registers and the tree builder's dummy loads.
proc cb_is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]) && $pin in {A CLK}} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

# GROUPS
# Each register clock pin of core_clk, by the nearest gate above it, else by
# its own driver. A register on a net that drives more of the tree is a
# group of its own and gets its buffer at its pin.
proc cb_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set head ""
    set cur $iterm
    for {set level 0} {$level < 40} {incr level} {
      set net [$cur getNet]
      set driver [cb_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[cb_is_gate $inst]} {
        set head $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set cur $input
    }
    if {$head eq ""} {
      set driver [cb_driver [$iterm getNet]]
      if {$driver eq ""} {
        error "clock balance: [get_full_name $pin] hangs on the clock port"
      }
      set head [$driver getInst]
      if {![cb_is_leaf_net [$iterm getNet]]} {
        set key "pin:[get_full_name $pin]"
        dict set groups $key [dict create head $head pins [list $pin] kind pin]
        continue
      }
    }
    set key [$head getName]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create head $head pins {} kind [expr {[cb_is_gate $head] ? "gate" : "leaf"}]]
    }
    dict with groups $key {
      lappend pins $pin
    }
  }
  return $groups
}

# ARRIVALS
# Latest arrival of the rising core_clk edge at a pin, in ps, by corner.
proc cb_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set result [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
      set value [expr {1e12 * [$path arrival]}]
      if {![dict exists $result $corner] || $value > [dict get $result $corner]} {
        dict set result $corner $value
      }
    }
  }
  $paths finish
  return $result
}

# Group means and the mean over all registers, by corner. Also the spread
# over all registers, which the project's clock check holds to its limit.
proc cb_measure {groups} {
  sta::find_timing
  set means [dict create]
  set sums [dict create]
  set counts [dict create]
  set lows [dict create]
  set highs [dict create]
  dict for {key group} $groups {
    set group_sums [dict create]
    foreach pin [dict get $group pins] {
      dict for {corner value} [cb_arrivals $pin] {
        dict incr counts $corner
        dict set sums $corner [expr {[cb_get $sums $corner 0.0] + $value}]
        dict set group_sums $corner [expr {[cb_get $group_sums $corner 0.0] + $value}]
        if {![dict exists $lows $corner] || $value < [dict get $lows $corner]} {
          dict set lows $corner $value
        }
        if {![dict exists $highs $corner] || $value > [dict get $highs $corner]} {
          dict set highs $corner $value
        }
      }
    }
    dict for {corner sum} $group_sums {
      dict set means $key $corner [expr {$sum / [llength [dict get $group pins]]}]
    }
  }
  set summary [dict create]
  dict for {corner sum} $sums {
    dict set summary $corner [dict create mean [expr {$sum / [dict get $counts $corner]}] \
      skew [expr {[dict get $highs $corner] - [dict get $lows $corner]}] count [dict get $counts $corner]]
  }
  return [list $means $summary]
}

proc cb_report {label summary} {
  dict for {corner values} $summary {
    puts [format "Clock balance %s: %s corner, %d registers, mean %.1f ps, skew %.1f ps" $label $corner \
      [dict get $values count] [dict get $values mean] [dict get $values skew]]
  }
}

# The SLVT twin of a cell, or "" where it has none or is one already.
proc cb_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ""
  }
  set twin "${base}_ASAP7_75t_SL"
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# The groups below a cell of the tree; "register" stands for a register
# that is a group's member but not under its head here.
proc cb_below_groups {inst groups_by_head} {
  set found {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[dict exists $groups_by_head [$load getName]]} {
        lappend found [dict get $groups_by_head [$load getName]]
      } elseif {([string match BUF* $master] || [string match ICG* $master]) && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [$load getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master] || [[$load getMaster] isBlock]} {
        lappend found "register"
      }
    }
  }
  return [lsort -unique $found]
}

# The head and the buffers below it, down to the registers.
proc cb_subtree_cells {head} {
  set cells [list $head]
  set nets [list [[$head getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$load getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend cells $load
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# FAST STEP
proc cb_fast {} {
  global cb_groups cb_means cb_summary cb_start
  set window $::env(CLOCK_BALANCE_WINDOW)
  set cb_groups [cb_groups]
  set kinds [dict create]
  dict for {key group} $cb_groups {
    dict incr kinds [dict get $group kind]
  }
  puts "Clock balance: [dict size $cb_groups] groups ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }])"
  lassign [cb_measure $cb_groups] cb_means cb_summary
  set cb_start $cb_summary
  cb_report start $cb_summary
  set late_limit [expr {[dict get $cb_summary slow mean] + $window}]
  set late [dict create]
  dict for {key means} $cb_means {
    if {[dict get $means slow] > $late_limit && [dict get $cb_groups $key kind] ne "pin"} {
      dict set late $key 1
    }
  }
  set by_head [dict create]
  dict for {key group} $cb_groups {
    if {[dict get $group kind] ne "pin"} {
      dict set by_head [[dict get $group head] getName] $key
    }
  }
  # Cells to swap: each late group's head and the buffers below it, and the
  # tree cells above the head while all groups below them are late.
  set cells [dict create]
  dict for {key one} $late {
    set head [dict get $cb_groups $key head]
    foreach cell [cb_subtree_cells $head] {
      dict set cells [$cell getName] $cell
    }
    set cur [$head findITerm [expr {[cb_is_gate $head] ? "CLK" : "A"}]]
    while {1} {
      set driver [cb_driver [$cur getNet]]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set all_late 1
      foreach below [cb_below_groups $inst $by_head] {
        if {![dict exists $late $below]} {
          set all_late 0
          break
        }
      }
      if {!$all_late} {
        break
      }
      dict set cells [$inst getName] $inst
      set cur [$inst findITerm A]
    }
  }
  set swapped 0
  dict for {name cell} $cells {
    set twin [cb_slvt $cell]
    if {$twin ne ""} {
      replace_cell $name $twin
      incr swapped
    }
  }
  puts "Clock balance: [dict size $late] groups over [format %.1f $late_limit] ps at the slow corner, $swapped cells to SLVT"
  lassign [cb_measure $cb_groups] cb_means cb_summary
  cb_report fast $cb_summary
  return $swapped
}

# PAD STEP
proc cb_pad_step {} {
  global cb_groups cb_means cb_summary cb_start
  set window $::env(CLOCK_BALANCE_WINDOW)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set latest [tcl::mathfunc::max {*}[lmap {key means} $cb_means {dict get $means slow}]]
  set target [expr {$latest - $window / 2.0}]
  set step [dict create]
  set before [dict create]
  set index 0
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    set padded 0
    dict for {key means} $cb_means {
      set need [expr {$target - [dict get $means slow]}]
      # Half a step under the target gets a buffer. The step is measured for
      # each group after its first buffer, 15 ps until then.
      if {$need <= [cb_get $step $key 15.0] / 2.0} {
        continue
      }
      set group [dict get $cb_groups $key]
      set head [dict get $group head]
      if {[dict get $group kind] eq "pin"} {
        set pin [lindex [dict get $group pins] 0]
        set net [get_nets -of_objects $pin]
        set loads [list $pin]
        set anchor [[sta::sta_to_db_pin $pin] getInst]
        set master BUFx4_ASAP7_75t_L
      } else {
        set net [get_nets [cb_get $group last [[[$head getFirstOutput] getNet] getName]]]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set anchor $head
        set master [expr {[dict get $group kind] eq "leaf" ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      }
      lassign [$anchor getLocation] x y
      incr index
      # -net only where the buffer takes several loads: the resizer ignores
      # it for one, with a warning.
      set net_args [expr {[llength $loads] > 1 ? [list -net [get_full_name $net]] : {}}]
      insert_buffer -buffer_cell $master {*}$net_args -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkpad_$index -net_name clkpad_${index}_net
      # The resizer may add a number to the names given, so the new net is
      # found at a load.
      if {[dict get $group kind] ne "pin"} {
        dict set cb_groups $key last [get_full_name [get_nets -of_objects [lindex $loads 0]]]
      }
      dict set before $key [dict get $means slow]
      incr padded
    }
    puts "Clock balance pass $pass: $padded buffers added, target [format %.1f $target] ps at the slow corner"
    if {$padded == 0} {
      break
    }
    lassign [cb_measure $cb_groups] cb_means cb_summary
    cb_report "pass $pass" $cb_summary
    dict for {key value} $before {
      set gain [expr {[dict get $cb_means $key slow] - $value}]
      if {$gain > 2.0} {
        dict set step $key $gain
      }
    }
    set before [dict create]
  }
  puts [format "Clock balance: %d buffers added, skew at the slow corner %.1f -> %.1f ps, at the fast corner %.1f -> %.1f ps" $index \
    [dict get $cb_start slow skew] [dict get $cb_summary slow skew] [dict get $cb_start fast skew] [dict get $cb_summary fast skew]]
  return $index
}
