source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slvt_max [expr {[info exists ::env(VT_SLVT_MAX_PCT)] ? $::env(VT_SLVT_MAX_PCT) : 25}]
set failures 0

# COUNT BY FLAVOUR
# Taps, fill and decap cells (LEF classes WELLTAP and SPACER) and antenna
# diodes carry no logic and are left out. Tie cells are netlist cells and count.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set count {R 0 L 0 SL 0}
set area {R 0.0 L 0.0 SL 0.0}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr unknown $name
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# REPORT
set cells [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts [format "%-6s %8s %7s %12s %7s" flavour cells share "area um2" share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set cell_share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
  set area_share [expr {$total_area > 0 ? 100.0 * [dict get $area $flavour] / $total_area : 0.0}]
  dict set shares $flavour $cell_share
  puts [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $label [dict get $count $flavour] $cell_share [dict get $area $flavour] $area_share]
}
puts [format "%-6s %8d %7s %12.1f" total $cells "" $total_area]
puts "$physical physical-only cells and $macros macros not counted"

# CHECKS
if {[dict size $unknown] > 0} {
  puts "FAIL  [tcl::mathop::+ {*}[dict values $unknown]] cells of no known flavour: [lrange [dict keys $unknown] 0 5]"
  incr failures
}
if {$cells == 0} {
  puts "FAIL  no standard cells found in $::env(CHECK_ODB)"
  incr failures
}
set slvt [dict get $shares SL]
if {$slvt > $slvt_max} {
  puts [format "FAIL  SLVT is %.2f%% of cells, above %s%%" $slvt $slvt_max]
  incr failures
} else {
  puts [format "ok    SLVT is %.2f%% of cells, at most %s%%" $slvt $slvt_max]
}

# The RVT floor holds only after the Vt ECO, so it is checked when a limit is given.
if {[info exists ::env(VT_RVT_MIN_PCT)]} {
  set rvt [dict get $shares R]
  if {$rvt < $::env(VT_RVT_MIN_PCT)} {
    puts [format "FAIL  RVT is %.2f%% of cells, below %s%%" $rvt $::env(VT_RVT_MIN_PCT)]
    incr failures
  } else {
    puts [format "ok    RVT is %.2f%% of cells, at least %s%%" $rvt $::env(VT_RVT_MIN_PCT)]
  }
} else {
  puts "RVT floor not checked (VT_RVT_MIN_PCT not set)"
}

if {$failures > 0} {
  error "threshold voltage mix: $failures checks failed"
}
