set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# CLOCK DOMAIN OF A FLOP
# Each clock pin is traced back through clock gates and buffers to its port.
proc clock_port {net} {
  global clock_port_of
  set start $net
  while {1} {
    if {[info exists clock_port_of($net)]} {
      set port $clock_port_of($net)
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 21 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 22 "clock net [$net getName] is driven by $master"
    }
  }
  set clock_port_of($start) $port
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SNAKE ORDER
# Flops of a tile are taken in rows of 5.4 um, alternately left to right and
# right to left, so that each shift connection stays short.
proc snake {flops} {
  set row_height [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int($::flop_y($flop) / $row_height)}] $flop
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -command [list compare_x $forward] [dict get $rows $row]]
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  return $order
}

proc compare_x {forward a b} {
  set difference [expr {$::flop_x($a) - $::flop_x($b)}]
  if {!$forward} {
    set difference [expr {-$difference}]
  }
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

proc compare_coordinate {array a b} {
  upvar #0 $array value
  return [expr {$value($a) < $value($b) ? -1 : ($value($a) > $value($b) ? 1 : 0)}]
}

# FLOPS BY DOMAIN
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] ::flop_x($inst) ::flop_y($inst)
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    core_clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { utl::error FLW 23 "[$inst getName] is clocked from $port" }
  }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set cfg_count [llength $cfg_flops]
puts "Scan: $total flops, [llength $core_flops] on core_clk and $cfg_count on cfg_clk"

# TILES
# The core flops are cut into four columns of four tiles, each tile holding
# one chain. The tile under the configuration flops takes fewer core flops,
# because its chain starts with all of them.
set cfg_x 0
set cfg_y 0
foreach flop $cfg_flops {
  set cfg_x [expr {$cfg_x + $::flop_x($flop) / double($cfg_count)}]
  set cfg_y [expr {$cfg_y + $::flop_y($flop) / double($cfg_count)}]
}
set length [expr {double($total) / $chain_count}]
set by_x [lsort -command {compare_coordinate flop_x} $core_flops]
set left 0
foreach flop $by_x {
  if {$::flop_x($flop) < $cfg_x} {
    incr left
  }
}
set cfg_column [expr {min(3, int(4.0 * $left / [llength $by_x]))}]

set tiles {}
set start 0
for {set column 0} {$column < 4} {incr column} {
  set quota [expr {4 * $length - ($column == $cfg_column ? $cfg_count : 0)}]
  set end [expr {$column == 3 ? [llength $by_x] : int(round($start + $quota))}]
  set members [lsort -command {compare_coordinate flop_y} [lrange $by_x $start [expr {$end - 1}]]]
  set start $end

  set cfg_row -1
  if {$column == $cfg_column} {
    set below 0
    foreach flop $members {
      if {$::flop_y($flop) < $cfg_y} {
        incr below
      }
    }
    set cfg_row [expr {min(3, int(4.0 * $below / max(1, [llength $members])))}]
  }
  set row_start 0
  for {set row 0} {$row < 4} {incr row} {
    set row_quota [expr {$length - ($row == $cfg_row ? $cfg_count : 0)}]
    set row_end [expr {$row == 3 ? [llength $members] : int(round($row_start + $row_quota))}]
    lappend tiles [list [expr {$row == $cfg_row}] [lrange $members $row_start [expr {$row_end - 1}]]]
    set row_start $row_end
  }
}

# CHAIN ORDER
# The configuration tile becomes chain 15, the others chains 0 to 14 in
# column order.
set chains {}
set chain 0
foreach tile $tiles {
  lassign $tile is_cfg members
  if {!$is_cfg} {
    dict set chains $chain [snake $members]
    incr chain
  } else {
    set cfg_tile $members
  }
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockup [odb::dbInst_create $block $lockup_master scan_lockup_15]
lassign [center [lindex [snake $cfg_flops] end]] lockup_x lockup_y
$lockup setLocation $lockup_x $lockup_y
$lockup setPlacementStatus PLACED
set ::flop_x($lockup) $lockup_x
set ::flop_y($lockup) $lockup_y
dict set chains 15 [concat [snake $cfg_flops] [list $lockup] [snake $cfg_tile]]

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  set last [lindex $order end]
  if {[string match *.meta* [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
    dict set chains $chain $order
  }
}

# SHIFT INPUTS OFF THE TIE CELLS
set ties {}
foreach net [$block getNets] {
  if {![string match scan_tie_lo_* [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    }
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach tie $ties {
  odb::dbInst_destroy $tie
}

# CONNECTIONS
source $::env(PROJECT_ROOT)/flow/scan_connect.tcl

set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tmaster\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
  set previous [scan_input_net "scan_in\[$chain\]"]
  set position 0
  foreach element [dict get $chains $chain] {
    set master [[$element getMaster] getName]
    if {[string match DLL* $master]} {
      [$element findITerm D] connect $previous
      [$element findITerm CLK] connect [[$block findBTerm cfg_clk] getNet]
      set previous [output_net $element Q scan_lockup_15_q]
      set clock cfg_clk
    } else {
      [$element findITerm SI] connect $previous
      set previous [output_net $element QN scan_[$element getId]_qn]
      set clock [clock_port [[$element findITerm CLK] getNet]]
    }
    puts $report "$chain\t$position\t[$element getName]\t$master\t$clock"
    incr position
  }
  drive_scan_output "scan_out\[$chain\]" $previous
  puts "Scan: chain $chain has [llength [dict get $chains $chain]] elements"
}
close $report

global_connect
