source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_NETLIST)

# ABSTRACT
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# PIN CUT-OUTS
# A router reaches a pin that lies off its tracks, as on a mirrored copy,
# only through a via to the layer above, so each signal pin is cut out of
# the obstruction on its own layer and on that one. The cut-out is the pin
# widened by four of its layer's pitches: at three, pin access half a pitch
# off the tracks found no via for the M5 pins.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set cutouts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [expr {4 * [$layer getPitch]}]
      set cutout [odb::newSetFromRect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      set level [$layer getRoutingLevel]
      foreach cut_level [list $level [expr {$level + 1}]] {
        if {$cut_level <= $top_level} {
          dict lappend cutouts [[$tech findRoutingLayer $cut_level] getName] $cutout
        }
      }
    }
  }
}

# BLOCK SHAPES IN THE CUT-OUTS
# The block's own wires reach into the cut-outs, such as a jog of a pin's
# wire to the layer above, so their exact shapes there are obstructed
# again, except on each pin's own track. An obstruction that abuts the pin's
# end kept the top's router from a clean connection, and the wire on that
# track belongs to the pin's net. The writer gives the exact shapes with a
# bloat of 0.
set pin_tracks [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [expr {4 * [$layer getPitch]}]
      if {[$box getDX] >= [$box getDY]} {
        set track [odb::newSetFromRect [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
      } else {
        set track [odb::newSetFromRect [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]]
      }
      dict lappend pin_tracks [$layer getName] $track
    }
  }
}

# The exact abstract holds every shape of the block, so it is read line by
# line, and only shapes within reach of the cut-outs, near the die's edges,
# are kept.
set die [$block getDieArea]
set reach 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set depth [expr {min([$box xMax] - [$die xMin], [$die xMax] - [$box xMin], [$box yMax] - [$die yMin], [$die yMax] - [$box yMin])}]
      set reach [expr {max($reach, $depth + 4 * [[$box getTechLayer] getPitch])}]
    }
  }
}

write_abstract_lef -bloat_factor 0 $lef.exact
set file [open $lef.exact]
set block_shapes [dict create]
set in_obstruction 0
set layer_name ""
while {[gets $file line] >= 0} {
  if {$line eq "  OBS"} {
    set in_obstruction 1
  } elseif {!$in_obstruction} {
    continue
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    continue
  } elseif {![dict exists $cutouts $layer_name]} {
    continue
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] \
      x1 y1 x2 y2
    if {$x1 < [$die xMin] + $reach || $x2 > [$die xMax] - $reach || $y1 < [$die yMin] + $reach || $y2 > [$die yMax] - $reach} {
      dict lappend block_shapes $layer_name [odb::newSetFromRect $x1 $y1 $x2 $y2]
    }
  } elseif {[regexp {^\s*POLYGON} $line]} {
    error "abstract: polygon on $layer_name in the exact abstract"
  }
}
close $file
file delete $lef.exact
if {!$in_obstruction} {
  error "abstract: no obstruction section in the exact abstract"
}

# OBSTRUCTIONS
# The writer obstructs the bounding box of the shapes on every occupied
# layer, the implant layers and the M8 and M9 supply straps included, so the
# obstruction would cover the supply pins. Its obstructions are replaced by
# the outline less the pin cut-outs on each signal layer.
set obstruction "  OBS\n"
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set shape [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set name [$layer getName]
  if {[dict exists $cutouts $name]} {
    set cutout [odb::orSets [dict get $cutouts $name]]
    set shape [odb::subtractSet $shape $cutout]
    if {[dict exists $block_shapes $name]} {
      set inside [odb::andSet [odb::orSets [dict get $block_shapes $name]] $cutout]
      if {[dict exists $pin_tracks $name]} {
        set inside [odb::subtractSet $inside [odb::orSets [dict get $pin_tracks $name]]]
      }
      set shape [odb::orSet $shape $inside]
    }
  }
  append obstruction "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $shape] {
    append obstruction [format "      RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$rect xMin] / double($dbu)}] \
      [expr {[$rect yMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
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
