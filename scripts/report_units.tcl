source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS, AREA AND VT MIX
# Taps, fill and decap cells are left out of the counts, as in the Vt targets.
set cells 0
set area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "Design"
puts [format "  cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts [format "  LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts "  flops $flops, scan flops $scan_flops"

# SETUP BY UNIT
# Every endpoint is charged to the unit of its register, SRAM inputs and
# output ports to groups of their own.
proc unit_of {pin} {
  regexp {^([^.\[]+)} [get_full_name [get_cells -of_objects $pin]] -> unit
  if {[regexp {^(u_stats_b|u_solve_mem)} $unit]} {
    return sram
  }
  if {[string match _* $unit]} {
    return unnamed
  }
  return $unit
}

set endpoints {}
foreach pin [all_registers -data_pins] {
  lappend endpoints $pin [unit_of $pin]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend endpoints $pin sram
      }
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints $port ports
}

set units {}
set seen {}
foreach {pin unit} $endpoints {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e6} {
    continue
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create wns $slack tns 0.0 failing 0 worst $pin]
  }
  if {$slack < [dict get $units $unit wns]} {
    dict set units $unit wns $slack
    dict set units $unit worst $pin
  }
  if {$slack < 0} {
    dict set units $unit tns [expr {[dict get $units $unit tns] + $slack}]
    dict set units $unit failing [expr {[dict get $units $unit failing] + 1}]
  }
}

puts "Setup at the slow corner, ideal clocks"
puts [format "  %-12s %9s %10s %8s  %s" unit "WNS (ps)" "TNS (ns)" failing "worst endpoint"]
set total_wns 1e9
set total_tns 0.0
set total_failing 0
foreach unit [lsort [dict keys $units]] {
  dict with units $unit {
    puts [format "  %-12s %9.1f %10.2f %8d  %s" $unit $wns [expr {$tns / 1000.0}] $failing [get_full_name $worst]]
    set total_wns [expr {min($total_wns, $wns)}]
    set total_tns [expr {$total_tns + $tns}]
    incr total_failing $failing
  }
}
puts [format "  %-12s %9.1f %10.2f %8d" total $total_wns [expr {$total_tns / 1000.0}] $total_failing]

# WORST PATHS
# One path into each unit that fails, worst unit first.
set failing_units [lsort -real -index 1 [lmap unit [dict keys $units] {list $unit [dict get $units $unit wns]}]]
foreach entry $failing_units {
  lassign $entry unit wns
  if {$wns >= 0} {
    break
  }
  puts "Worst path into $unit"
  report_checks -path_delay max -to [dict get $units $unit worst] -fields {fanout cap slew} -digits 1
}
