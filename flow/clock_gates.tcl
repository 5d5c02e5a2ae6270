set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE CLONES
# A gate drives one leaf tree, which the tree builder spreads over the whole
# group. Groups that the placer split across the SRAM row got leaf nets of
# 40 to 110 um. Each group is cut by location, longer side first, until every
# part fits in a box of at most ALF_GATE_SPAN um (width plus height), and
# every part gets a copy of the gate at its centre with the same clock,
# enable and test enable. The original gate moves to the centre of its own
# part. Parts under ALF_GATE_MIN_SINKS sinks are not cut further.
set gate_span [expr {$::env(ALF_GATE_SPAN) * $dbu}]
set gate_min_sinks $::env(ALF_GATE_MIN_SINKS)

proc sink_span {sinks} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc split_sinks {sinks span min_sinks} {
  lassign [sink_span $sinks] width height
  if {$width + $height <= $span || [llength $sinks] < 2 * $min_sinks} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $min_sinks] \
                 [split_sinks [lrange $sorted $half end] $span $min_sinks]]
}

proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc place_at {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set cloned 0
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set parts [split_sinks $sinks $gate_span $gate_min_sinks]
  place_at $gate [sink_centre [lindex $parts 0]]
  if {[llength $parts] == 1} {
    continue
  }
  incr cloned
  set master [$gate getMaster]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone [sink_centre $part]
    incr clones
  }
}
puts "Clock gates: $cloned of [llength $gates] split, $clones copies added"
