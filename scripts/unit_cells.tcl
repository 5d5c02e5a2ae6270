read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set out [open $::env(UNIT_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
