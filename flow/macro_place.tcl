set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACROS BY NAME
# The wrappers hold the macro as u_ram, so u_stats_bB_mK.u_ram is bank B, slice K.
set stats {}
set solve {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_stats_b([01])_m([0-3])\.u_ram$} $name -> bank slice]} {
    dict set stats $slice $bank $inst
  } elseif {$name eq "u_solve_mem.u_ram"} {
    set solve $inst
  } else {
    utl::error FLW 2 "Macro $name has no place in the floorplan"
  }
}
if {[dict size $stats] != 4 || $solve eq ""} {
  utl::error FLW 3 "Expected eight statistics SRAMs and the solver SRAM"
}

# STATISTICS SRAM ROW
# Pair k holds bank 1 mirrored (pins east), a channel for slice k of the
# update logic, and bank 0 unmirrored (pins west). The pairs stand back to
# back along the south edge and end flush with the east edge.
set stats_master [[dict get $stats 0 0] getMaster]
set stats_width [microns [$stats_master getWidth]]
set channel 12.0
set pair_width [expr {2 * $stats_width + $channel}]
set row_x0 [expr {$core_x1 - 4 * $pair_width}]
if {$row_x0 - $core_x0 < 50.0} {
  utl::error FLW 1 [format "Core is %.1f um wide, too narrow for the west column and the SRAM row" [expr {$core_x1 - $core_x0}]]
}

foreach slice {0 1 2 3} {
  set x [expr {$row_x0 + $slice * $pair_width}]
  place_macro -macro_name [[dict get $stats $slice 1] getName] -location [list $x $core_y0] -orientation MY -exact
  place_macro -macro_name [[dict get $stats $slice 0] getName] -location [list [expr {$x + $stats_width + $channel}] $core_y0] -orientation R0 -exact
}

# SOLVER SRAM
# Flush with the north edge, centred two thirds of the way east, pins west.
set solve_master [$solve getMaster]
set solve_width [microns [$solve_master getWidth]]
set solve_height [microns [$solve_master getHeight]]
set solve_x [expr {0.001 * round(1000 * ($core_x0 + 2.0 / 3.0 * ($core_x1 - $core_x0) - $solve_width / 2))}]
place_macro -macro_name [$solve getName] -location [list $solve_x [expr {$core_y1 - $solve_height}]] -orientation R0 -exact

# PIN STRIPS
# A strip 2 um deep in front of each macro's pin edge is kept free of logic
# during placement. The blockages are soft, so repair can still put the hold
# buffers of the SRAM inputs there. The middle 8 um of each pair's channel is
# left open for the update slice, whose registers sit at the pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + 2.0}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - 2.0}] $y0 $x0 $y1] -soft
  }
}
