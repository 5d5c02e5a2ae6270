set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK-AWARE CHAIN ORDER
# Each chain keeps the flops that stitching by location gave it, and is
# reordered once the tree exists so that the flops of one leaf clock net follow
# each other. A shift path between two leaf nets can see the skew of the
# whole tree. With the location order, 6,258 of the 19,273 hold buffers of the
# first tree drove scan inputs, and most of the others fed those.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points in rows of the given height, alternately left to right and right to left.
proc snake_order {points row_height} {
  set rows {}
  foreach {key x y} $points {
    dict lappend rows [expr {int($y / $row_height)}] [list $key $x]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Late arrival in ps of a flop's clock pin, the latest over the loaded corners.
proc clock_arrival {flop} {
  set name [$flop getName]
  if {[info exists ::arrival_of($name)]} {
    return $::arrival_of($name)
  }
  # An exact name: the flops' names hold brackets, which a pattern would read.
  set pin [sta::find_pin "[$flop getName]/CLK"]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 52 "[$flop getName] has no clock pin in the timer"
  }
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  foreach edge {rise} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock prop\)} [$path tag]]} {
        continue
      }
      set arrival [expr {1e12 * [$path arrival]}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    utl::error FLW 53 "[$flop getName] has no propagated clock arrival"
  }
  set ::arrival_of($name) $latest
  return $latest
}

# CHAIN ENDS
# The first and last flop of a chain are port registers of scan_in and
# scan_out, which sign-off holds within 50 ps of the mean clock arrival at
# the port registers. The mean is that of the sample and register ports'
# registers, and each chain starts and ends on the flops nearest to it.
# The two steps next to the ends can then see skew that hold repair mends.
proc port_flops {pattern} {
  set block [ord::get_db_block]
  set flops {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial] && $other ne $iterm} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival $flop]}]
  }
  return [expr {$sum / [llength $flops]}]
}

proc nearest_flop {flops target} {
  set best ""
  set best_distance 0
  foreach flop $flops {
    if {[string match *.meta* [$flop getName]]} {
      continue
    }
    set distance [expr {abs([clock_arrival $flop] - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc with_ends {order target} {
  set head [nearest_flop $order $target]
  set order [lsearch -all -inline -not -exact $order $head]
  set tail [nearest_flop $order $target]
  set order [lsearch -all -inline -not -exact $order $tail]
  return [concat [list $head] $order [list $tail]]
}

# A shift step is safe for hold when the capturing flop's clock comes no later
# than the launching flop's. The flops of each leaf clock net follow each
# other, and the leaf nets go from the latest clock arrival to the earliest,
# in bins of ARRIVAL_BIN ps; the nets of one bin follow each other in rows.
# Within a bin a step can still see up to the bin's width of skew.
set ::arrival_bin 20.0

proc leaf_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set bins {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    set latest ""
    foreach flop $members {
      lassign [center $flop] flop_x flop_y
      set x [expr {$x + $flop_x / double([llength $members])}]
      set y [expr {$y + $flop_y / double([llength $members])}]
      set arrival [clock_arrival $flop]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    dict lappend bins [expr {int(floor($latest / $::arrival_bin))}] $net $x $y
  }
  set order {}
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    foreach net [snake_order [dict get $bins $bin] [expr {10.8 * $dbu}]] {
      set points {}
      foreach flop [dict get $groups $net] {
        lappend points $flop {*}[center $flop]
      }
      lappend order {*}[snake_order $points [expr {1.08 * $dbu}]]
    }
  }
  return $order
}

# Clock arrivals of the built tree, on placement parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing

source $::env(PROJECT_ROOT)/flow/scan_connect.tcl

set core_target [mean_arrival [concat [port_flops in_*] [port_flops out_*]]]
set cfg_target [mean_arrival [port_flops reg_*]]
puts [format "Scan reorder: chain ends near %.1f ps (core_clk) and %.1f ps (cfg_clk)" $core_target $cfg_target]

# CHAINS FROM THE STITCHING
set chain_file $::env(REPORTS_DIR)/scan_chains.tsv
set stream [open $chain_file]
gets $stream header
set members {}
set clock_of {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position name master clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 51 "$name of chain $chain is not in the design"
  }
  dict lappend members $chain [list $inst $master $clock]
  dict set clock_of [$inst getName] $clock
}
close $stream

set chains {}
dict for {chain elements} $members {
  set cfg_part {}
  set core_part {}
  set lockup {}
  foreach element $elements {
    lassign $element inst master clock
    if {[string match DLL* $master]} {
      set lockup [list $inst]
    } elseif {$clock eq "cfg_clk"} {
      lappend cfg_part $inst
    } else {
      lappend core_part $inst
    }
  }
  if {[llength $cfg_part] > 0} {
    set cfg_order [with_ends [leaf_order $cfg_part] $cfg_target]
    set core_order [with_ends [leaf_order $core_part] $core_target]
    set order [concat $cfg_order $lockup $core_order]
  } else {
    set order [with_ends [leaf_order $core_part] $core_target]
  }
  dict set chains $chain $order
}

# RECONNECTION
# Shift inputs leave their old nets first. A buffer that repair had put on an
# old shift net and that drives nothing now is removed.
set old_nets {}
dict for {chain order} $chains {
  foreach inst $order {
    set pin [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $pin disconnect
    }
  }
}

set report [open $chain_file w]
puts $report "chain\tposition\tinstance\tmaster\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set previous [scan_input_net "scan_in\[$chain\]"]
  set position 0
  foreach element [dict get $chains $chain] {
    set master [[$element getMaster] getName]
    if {[string match DLL* $master]} {
      [$element findITerm D] connect $previous
      set previous [output_net $element Q scan_lockup_15_q]
      set clock cfg_clk
    } else {
      [$element findITerm SI] connect $previous
      set previous [output_net $element QN scan_[$element getId]_qn]
      set clock [dict get $clock_of [$element getName]]
    }
    puts $report "$chain\t$position\t[$element getName]\t$master\t$clock"
    incr position
  }
  drive_scan_output "scan_out\[$chain\]" $previous
}
close $report

set removed 0
dict for {name net} $old_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "Scan reorder: [dict size $chains] chains reordered by leaf clock net and clock arrival, $removed idle buffers removed"
