# ECO STAGE, GLOBAL ROUTES OF KEPT WIRES
# An ECO round keeps the detailed wires of every net that it leaves alone.
# The global router may still give such a net new guides while it routes
# the changed nets; the wire of a net whose guides changed is removed as
# well, so that the detailed router routes it from its new guides.
proc eco_guide_signature {net} {
  set signature {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend signature "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [lsort $signature]
}

proc eco_guide_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [eco_guide_signature $net]
    }
  }
  return $snapshot
}

# Removes the wires of the nets outside touched whose guides differ from the
# snapshot, and returns their number.
proc eco_guide_changes {block snapshot touched} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [eco_guide_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  return $changed
}

# Counts the nets that keep their wires and those that the router takes.
proc eco_wire_report {block label} {
  set kept 0
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr kept
    } else {
      incr open
    }
  }
  puts "$label: $kept nets keep their detailed wires, $open are routed again"
}
