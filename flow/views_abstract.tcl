source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_NETLIST)

# ABSTRACT
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# The writer obstructs the bounding box of the shapes on every occupied
# layer, the implant layers and the M8 and M9 supply straps included, so the
# obstruction would cover the supply pins. Its obstructions are replaced by
# the whole outline on each signal layer.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    append obstruction "    LAYER [$layer getName] ;\n      RECT  $outline ;\n"
  }
}
append obstruction "  END\n"

set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND [$block getName]\n" $text]
if {$start < 0 || $end < $start} {
  error "abstract: no obstruction section found in $lef"
}
set text "[string range $text 0 $start]$obstruction[string range $text $end+1 end]"
set file [open $lef w]
puts -nonewline $file $text
close $file

# SUPPLY PINS
# Each supply must be a pin on both strap layers.
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "abstract: no supply pin $net in $lef"
  }
  foreach wanted [list "USE $use ;" "LAYER M8 ;" "LAYER M9 ;"] {
    if {[string first $wanted $body] < 0} {
      error "abstract: supply pin $net has no '$wanted'"
    }
  }
}

# PINS BY EDGE AND LAYER
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                      [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      dict incr sides "$side [[$box getTechLayer] getName]"
    }
  }
}
dict for {key count} [lsort -stride 2 -index 0 $sides] {
  puts [format "pins %-12s %4d" $key $count]
}
