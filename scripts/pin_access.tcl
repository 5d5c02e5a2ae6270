read_lef $::env(ACCESS_TECH_LEF)
foreach cell_lef $::env(ACCESS_CELL_LEFS) {
  read_lef $cell_lef
}
read_lef $::env(ACCESS_LEF)
read_def $::env(ACCESS_DEF)
source $::env(ACCESS_TRACKS)

set_routing_layers -signal $::env(ACCESS_LAYERS)
pin_access

# ACCESS POINTS BY PIN
foreach iterm [[ord::get_db_block] getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts "access [$mterm getName] [llength [$iterm getAccessPoints]]"
}
puts "access done"
