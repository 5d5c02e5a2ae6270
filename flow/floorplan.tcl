# SCAN FLOPS
# The flops are swapped before the outline is sized, so that utilization
# counts the scan flops, which are 25% wider than the plain ones.
source [file join [file dirname [info script]] scan_flops.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# The outline was sized at RTL freeze from 54% utilization at an aspect of
# 1.6, and stays fixed from then on: FLOORPLAN_CORE_WIDTH and
# FLOORPLAN_CORE_HEIGHT give it. The height is a whole number of 2.16 um steps
# (8 rows, 45 M4 tracks) and the width of 0.432 um steps (8 sites, 9 M5
# tracks), so that macros flush with the core edges keep their pins on the
# routing tracks.
set width $::env(FLOORPLAN_CORE_WIDTH)
set height $::env(FLOORPLAN_CORE_HEIGHT)
foreach {name value step} [list width $width 0.432 height $height 2.16] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 33 "core $name $value um is not a whole number of $step um steps"
  }
}
set margin 2.16

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
