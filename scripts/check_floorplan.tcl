source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc check {condition message} {
  if {$condition} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# UTILIZATION
# Held at the floorplan, where synthesized cells and macros fill the core.
# The targets are 54% and a core 1.6 times as wide as it is high, in the
# outline fixed at RTL freeze (279.936 x 174.960 um).
puts "Utilization"
check [expr {$::env(FLOORPLAN_CORE_WIDTH) == 279.936 && $::env(FLOORPLAN_CORE_HEIGHT) == 174.960}] \
  "flow settings: core $::env(FLOORPLAN_CORE_WIDTH) x $::env(FLOORPLAN_CORE_HEIGHT) um"
check [expr {abs([microns [$core dx]] - 279.936) < 0.001 && abs([microns [$core dy]] - 174.960) < 0.001}] \
  [format "core outline %.3f x %.3f um, the frozen one" [microns [$core dx]] [microns [$core dy]]]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$floorplan_core dx]] * [microns [$floorplan_core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
check [near $utilization 54.0 1.5] [format "utilization %.1f%% at the floorplan" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [near $aspect 1.6 0.05] [format "core %.1f x %.1f um, aspect %.2f west to east" \
  [microns [$core dx]] [microns [$core dy]] $aspect]

# MACRO LEGALITY
puts "Macro legality"
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_grid 0]
set m4_pitch [expr {[lindex $m4_grid 1] - $m4_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  check [$inst isFixed] "$name is fixed in place"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $m4_origin) % $m4_pitch != 0} {
        incr off_track
      }
    }
  }
  check [expr {$off_track == 0}] "$name has its signal pins on M4 tracks"
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
check [expr {[llength $overlaps] == 0}] "no two macros overlap $overlaps"

# MACRO ROW AND ORIENTATION
# Pair k is u_stats_b1_mk mirrored, a 12 um channel, then u_stats_b0_mk, and
# the pairs stand back to back along the south edge up to the east edge.
puts "Macro row"
set row {}
foreach slice {0 1 2 3} {
  foreach bank {1 0} {
    set inst [$block findInst [format "u_stats_b%d_m%d.u_ram" $bank $slice]]
    check [expr {$inst ne "NULL"}] [format "u_stats_b%d_m%d.u_ram exists" $bank $slice]
    if {$inst eq "NULL"} {
      continue
    }
    lappend row $inst
    set expected [expr {$bank == 1 ? "MY" : "R0"}]
    check [expr {[$inst getOrient] eq $expected}] "[$inst getName] is $expected, pins toward the channel"
    check [expr {[[$inst getBBox] yMin] == [$core yMin]}] "[$inst getName] is flush with the south edge"
  }
}
if {[llength $row] == 8} {
  for {set i 0} {$i < 7} {incr i} {
    set west [[lindex $row $i] getBBox]
    set east [[lindex $row [expr {$i + 1}]] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$i % 2 == 0} {
      check [near $gap 12.0 0.5] [format "channel %d is %.2f um wide" [expr {$i / 2}] $gap]
    } else {
      check [near $gap 0.0 0.1] [format "pairs %d and %d stand back to back (gap %.2f um)" [expr {$i / 2}] [expr {$i / 2 + 1}] $gap]
    }
  }
  set row_x0 [microns [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
  set row_end [microns [expr {[$core xMax] - [[[lindex $row 7] getBBox] xMax]}]]
  check [expr {$row_x0 >= 50.0}] [format "the row starts %.1f um from the west edge" $row_x0]
  check [near $row_end 0.0 0.06] [format "the row ends %.3f um from the east edge" $row_end]
}
set solve [$block findInst u_solve_mem.u_ram]
check [expr {$solve ne "NULL"}] "u_solve_mem.u_ram exists"
if {$solve ne "NULL"} {
  set box [$solve getBBox]
  set position [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / [$core dx]}]
  check [expr {[$box yMax] == [$core yMax]}] "u_solve_mem.u_ram is flush with the north edge"
  check [expr {$position > 0.55 && $position < 0.75}] [format "u_solve_mem.u_ram is centred at %.2f of the width" $position]
  check [expr {[$solve getOrient] eq "R0"}] "u_solve_mem.u_ram is R0, pins west"
}

# KEEP-OUTS
# A soft blockage 2 um deep covers the pin edge of every macro.
puts "Keep-outs"
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && ([$area xMin] == $edge || [$area xMax] == $edge)
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && [near [microns [$area getDX]] 2.0 0.01]} {
      set found 1
    }
  }
  check $found "[$inst getName] has a soft keep-out over its pin edge"
}
check [expr {$::env(MACRO_ROWS_HALO_X) == 0}] "rows reach the macro edges, so only the keep-outs hold the pin strips"

# PIN SIDES
# Each interface on its edge and layer, from the floorplan of the architecture.
puts "Pins"
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set height [microns [$die dy]]
set row_top [microns [expr {[$core yMin] + [[[ord::get_db] findMaster fakeram_256x128] getHeight]}]]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    dict set sides $name [list unplaced none 0]
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if {[$shape xMin] == 0} {
    set side west
  } elseif {[$shape xMax] == $die_x1} {
    set side east
  } elseif {[$shape yMax] == $die_y1} {
    set side north
  } elseif {[$shape yMin] == 0} {
    set side south
  } else {
    set side inside
  }
  dict set sides $name [list $side $layer $y]
}

proc check_pins {pattern side layer {low 0} {high 1e9}} {
  set names [lsearch -all -inline -glob [dict keys $::sides] $pattern]
  set wrong {}
  foreach name $names {
    lassign [dict get $::sides $name] pin_side pin_layer y
    if {$pin_side ne $side || $pin_layer ne $layer || $y < $low || $y > $high} {
      lappend wrong "$name ($pin_side $pin_layer [format %.1f $y])"
    }
  }
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] $pattern pins on the $side edge on $layer [lrange $wrong 0 3]"
  return $names
}

set west_low [expr {0.25 * $height}]
set west_high [expr {0.75 * $height}]
set sample_pins [check_pins in_* west M4 $west_low $west_high]
set sample_low [tcl::mathfunc::min {*}[lmap name $sample_pins {lindex [dict get $sides $name] 2}]]
check_pins scan_in* west M4 0 $sample_low
check_pins scan_en west M4 0 $sample_low
check_pins test_mode west M4 0 $sample_low
check_pins out_* east M4 $row_top
check_pins reg_* north M5
check_pins scan_out* north M5
foreach name {core_clk core_rst_n cfg_clk cfg_rst_n} {
  check_pins $name north M5
}
set unplaced [lsearch -all -inline -index 0 -exact [dict values $sides] unplaced]
check [expr {[llength $unplaced] == 0}] "every signal pin is placed"

# SCAN
# Every flop is a scan flop with its enable on scan_en, and the chains are
# stitched by location at global placement.
puts "Scan"
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  check [expr {$scan_in ne "NULL" && [$scan_in getIoType] eq "INPUT" && $scan_out ne "NULL" && [$scan_out getIoType] eq "OUTPUT"}] \
    "chain $chain has its scan_in and scan_out ports"
}
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  check [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"}] "$name is an input port"
}

# Repair buffers the enable, so SE is traced back through buffers to its port.
proc scan_enable_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops 0
set scan_flops 0
set plain {}
set off_enable {}
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  if {![string match SDF* $master]} {
    dict incr plain $master
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [scan_enable_source $net]
  }
  if {[dict get $sources $net] ne "scan_en"} {
    lappend off_enable [$inst getName]
  }
}
check [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops are scan flops [dict keys $plain]"
check [expr {[llength $off_enable] == 0}] \
  "every scan flop has SE on scan_en ([llength $off_enable] do not) [lrange $off_enable 0 3]"


# CHAINS
# Each chain is traced from its scan_in port through SI pins, lockup latches
# and buffers to its scan_out port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads that continue a chain, seen through up to four buffers.
proc chain_step {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    lassign $nets current depth
    set nets [lrange $nets 2 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match BUF* $master] && $depth < 4} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output [expr {$depth + 1}]
        }
      }
    }
  }
  return $found
}

set lengths {}
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set elements {}
  set end ""
  set broken ""
  while {$net ne "NULL" && $broken eq ""} {
    set steps [chain_step $net]
    if {[llength $steps] != 1} {
      set broken "[llength $steps] continuations after [llength $elements] elements"
      break
    }
    lassign [lindex $steps 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      set broken "[$item getName] is on two chains or a loop"
      break
    }
    dict set on_chain $item $chain
    lappend elements $item
    set net [[$item findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
  }
  check [expr {$broken eq "" && $end eq "scan_out\[$chain\]"}] \
    "chain $chain runs from scan_in\[$chain\] to $end $broken"

  set flops 0
  set domains {}
  foreach element $elements {
    if {[string match SDF* [[$element getMaster] getName]]} {
      incr flops
      set domain [clock_port [[$element findITerm CLK] getNet]]
    } else {
      set domain lockup
    }
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
  }
  lappend lengths $flops
  set expected [expr {$chain == 15 ? {cfg_clk lockup core_clk} : {core_clk}}]
  check [expr {$domains eq $expected}] "chain $chain has $flops flops, in the order $domains"
  set last [lindex $elements end]
  check [expr {$last ne "" && ![string match *.meta* [$last getName]]}] \
    "chain $chain does not end on a synchronizer's first stage"
}
set total [tcl::mathop::+ {*}$lengths]
check [expr {$total == $scan_flops}] "$total of $scan_flops scan flops are on the chains"
set mean [expr {$total / 16.0}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$longest - $shortest <= max(2, 0.01 * $mean)}] \
  "chain lengths $shortest to $longest flops, within 1% of the mean [format %.1f $mean]"

# ROUTING LAYERS
# Signals use M2 to M7, supplies come in on M8 and M9. No signal is routed
# yet, so the router's settings and the pins are held.
puts "Routing layers"
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_signal [layer_number M7]
set high {}
foreach name [dict keys $sides] {
  set layer [lindex [dict get $sides $name] 1]
  if {$layer ne "none" && [layer_number $layer] > $top_signal} {
    lappend high $name
  }
}
check [expr {[llength $high] == 0}] "no signal pin above M7 $high"
foreach net_name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  check [expr {[lsort [dict keys $layers]] eq {M8 M9}}] "$net_name pins on [lsort [dict keys $layers]]"
}

# VT MIX
# Taps, fill and decap cells do not count.
puts "Threshold voltages"
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
check [expr {$share <= 25.0}] [format "SLVT is %.1f%% of %d cells, at most 25%%" $share $counted]

puts "$failures floorplan checks failed"
if {$failures > 0} {
  error "floorplan and scan targets: $failures checks failed"
}
