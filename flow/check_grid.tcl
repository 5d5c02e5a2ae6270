# SUPPLY CONNECTIVITY
# Only the macros and taps are placed yet, so unplaced cells are left out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}
