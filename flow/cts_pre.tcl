# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is about a third of the
# platform's estimate for clock nets. A true estimate keeps the tree from
# adding buffer levels for wire it will not have.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the flops. Their pins leave the clock net here and join the
# register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 31 "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# CLOCK GATES BY LOCATION
source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
global_connect
detailed_placement
check_placement -verbose
