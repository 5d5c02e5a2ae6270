# ECO STAGE, DETOURS
# Sourced by flow/eco2_run.tcl after a round of flow/eco.tcl has given its
# changed nets new global routes.
#
# The round's repair buffers a net by its Steiner tree, which runs straight
# over the statistics SRAMs, while the global router takes some such nets
# round the north end of the SRAM row. In the twelfth routing run the first
# round's wire buffer wire18965 sat in one pair's channel (x = 253.5 um) and
# drove loads in two other channels 85 and 128 um west; its guides ran up the
# channel, west beyond the row and down again, 314 um of routed wire, and
# the extraction read 504 ps of slew at the far load. No size of the driver
# mends that, and a repair on Steiner estimates does not see it.
#
# A net is detoured when a load's path through the net's guides is at least
# ECO_DETOUR_LENGTH um long and at least ECO_DETOUR_RATIO times the
# Manhattan distance from the driver to that load. Such a net gets a buffer
# on the guide path to its farthest load, halfway along it, at the nearest
# global-route cell of that path that lies outside every macro; the buffer
# drives the loads whose paths pass that cell. The halves are short enough
# for the repair to see on their Steiner trees.

# Global-route cell of a point: indices into the sorted grid lines.
proc detour_cell {xs ys x y} {
  return [list [lsearch -bisect -integer -sorted $xs $x] [lsearch -bisect -integer -sorted $ys $y]]
}

proc detour_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells covered by a net's guides on any layer, as a dict of "ix iy".
proc detour_raster {net xs ys} {
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [detour_cell $xs $ys [$box xMin] [$box yMin]] ix0 iy0
    lassign [detour_cell $xs $ys [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] ix1 iy1
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        dict set cells "$ix $iy" 1
      }
    }
  }
  return $cells
}

# Breadth-first search over the net's cells from the driver's cell.
# Returns the dicts of distances (in cells) and parents.
proc detour_search {cells start} {
  set dist [dict create $start 0]
  set parent [dict create]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    lassign $cell ix iy
    set d [dict get $dist $cell]
    foreach next [list "[expr {$ix + 1}] $iy" "[expr {$ix - 1}] $iy" "$ix [expr {$iy + 1}]" "$ix [expr {$iy - 1}]"] {
      if {[dict exists $cells $next] && ![dict exists $dist $next]} {
        dict set dist $next [expr {$d + 1}]
        dict set parent $next $cell
        lappend queue $next
      }
    }
  }
  return [list $dist $parent]
}

# Signal nets with one driving cell pin, at least one load and guides.
# Returns "" for others, else a dict: driver, loads (iterm, cell, path and
# Manhattan length in um), dist and parent of the search.
proc detour_net {net xs ys pitch} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getGuides]] == 0} {
    return ""
  }
  set cells [detour_raster $net $xs $ys]
  lassign [detour_pin_point $driver] dx dy
  set start [detour_cell $xs $ys $dx $dy]
  dict set cells $start 1
  lassign [detour_search $cells $start] dist parent
  set entries {}
  foreach load $loads {
    lassign [detour_pin_point $load] lx ly
    set cell [detour_cell $xs $ys $lx $ly]
    if {![dict exists $dist $cell]} {
      # A load outside the guides' cells counts as not detoured.
      continue
    }
    set path [expr {[dict get $dist $cell] * $pitch}]
    set manhattan [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}]
    lappend entries [list $load $cell $path $manhattan]
  }
  return [dict create driver $driver loads $entries dist $dist parent $parent]
}

proc detour_is_detoured {info} {
  foreach entry [dict get $info loads] {
    lassign $entry load cell path manhattan
    if {$path >= $::env(ECO_DETOUR_LENGTH) && $path >= $::env(ECO_DETOUR_RATIO) * $manhattan} {
      return 1
    }
  }
  return 0
}

# Detoured nets of the block. A net whose guides cover fewer cells than the
# length limit cannot hold a detoured path and is not searched.
proc detour_find {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "ECO detours: the database has no global-route grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch [expr {([lindex $xs 2] - [lindex $xs 1]) / 1000.0}]
  set found {}
  set searched 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set span 0
    foreach guide $guides {
      set box [$guide getBox]
      set span [expr {$span + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    if {$span / 1000.0 < $::env(ECO_DETOUR_LENGTH)} {
      continue
    }
    set info [detour_net $net $xs $ys $pitch]
    if {$info eq ""} {
      continue
    }
    incr searched
    if {[detour_is_detoured $info]} {
      lappend found [list $net $info]
    }
  }
  puts "ECO detours: $searched nets searched, [llength $found] detoured"
  return [list $xs $ys $found]
}

proc detour_report {found} {
  foreach item $found {
    lassign $item net info
    set worst {0 0}
    foreach entry [dict get $info loads] {
      lassign $entry load cell path manhattan
      if {$path > [lindex $worst 0]} {
        set worst [list $path $manhattan]
      }
    }
    puts [format "ECO detour: %s driven by %s, %d loads, path %.1f um for %.1f um" [$net getName] \
      [[[dict get $info driver] getInst] getName] [llength [dict get $info loads]] {*}$worst]
  }
}

# Cell centre in dbu.
proc detour_centre {xs ys cell} {
  lassign $cell ix iy
  set x0 [lindex $xs $ix]
  set x1 [lindex $xs [expr {$ix + 1}]]
  set y0 [lindex $ys $iy]
  set y1 [lindex $ys [expr {$iy + 1}]]
  if {$x1 eq ""} { set x1 $x0 }
  if {$y1 eq ""} { set y1 $y0 }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set ::detour_count 0

# Splits each detoured net once. Returns the list of new buffer instances.
proc detour_split {block xs ys found label} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(1.0 * $dbu)}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set added {}
  foreach item $found {
    lassign $item net info
    set dist [dict get $info dist]
    set parent [dict get $info parent]
    # Farthest load and its path, from the load back to the driver.
    set far ""
    set far_path -1
    foreach entry [dict get $info loads] {
      lassign $entry load cell path manhattan
      if {$path > $far_path} {
        set far $cell
        set far_path $path
      }
    }
    set path [list $far]
    while {[dict exists $parent [lindex $path end]]} {
      lappend path [dict get $parent [lindex $path end]]
    }
    # The cell nearest the middle of the path that lies in the core and
    # outside the macros.
    set middle [expr {[dict get $dist $far] / 2.0}]
    set chosen ""
    foreach cell [lsort -command [list apply {{dist middle a b} {
        expr {abs([dict get $dist $a] - $middle) < abs([dict get $dist $b] - $middle) ? -1 : 1}
      }} $dist $middle] $path] {
      lassign [detour_centre $xs $ys $cell] x y
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      set inside 0
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq "" || [dict get $dist $chosen] == 0} {
      puts "$label: [$net getName] has no cell for a buffer on its path, left as it is"
      continue
    }
    # Loads whose paths pass the chosen cell.
    set moved {}
    foreach entry [dict get $info loads] {
      lassign $entry load cell
      set walk $cell
      while {1} {
        if {$walk eq $chosen} {
          lappend moved $load
          break
        }
        if {![dict exists $parent $walk]} {
          break
        }
        set walk [dict get $parent $walk]
      }
    }
    set pins {}
    foreach load $moved {
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "$label: load [[$load getInst] getName]/[[$load getMTerm] getName] of [$net getName] not found by the timer"
      }
      lappend pins $pin
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "$label: net [$net getName] not found by the timer"
    }
    lassign [detour_centre $xs $ys $chosen] x y
    set name "detour[incr ::detour_count]"
    # insert_buffer appends a number to the names that it is given.
    set sta_inst [insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net $sta_net -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_buf -net_name ${name}_net]
    if {$sta_inst eq "" || $sta_inst eq "NULL"} {
      error "$label: no buffer was inserted on [$net getName]"
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    lappend added $inst
    puts [format "%s: %s split at (%.2f, %.2f) um, %d of %d loads behind %s" $label [$net getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $moved] [llength [dict get $info loads]] [$inst getName]]
  }
  return $added
}

# Up to ECO_DETOUR_PASSES passes: find the detoured nets, split them, repair
# the electrical limits on the halves (repair_args of flow/eco.tcl) and
# setup and hold to the round's margins, move
# only new and resized cells, and route the touched nets globally again.
# Returns the number of cells new, resized or removed. A database is never
# passed on with detoured nets left untold: the last search is reported.
proc detour_passes {block label repair_args} {
  set changes 0
  for {set pass 1} {1} {incr pass} {
    lassign [detour_find $block] xs ys found
    detour_report $found
    if {[llength $found] == 0} {
      puts "$label: no detoured net left"
      break
    }
    if {$pass > $::env(ECO_DETOUR_PASSES)} {
      puts "$label: [llength $found] detoured nets left after $::env(ECO_DETOUR_PASSES) passes"
      break
    }
    set start_master [dict create]
    foreach inst [$block getInsts] {
      dict set start_master [$inst getName] [[$inst getMaster] getName]
    }
    set start_pins [dict create]
    foreach net [$block getNets] {
      dict set start_pins [$net getName] [llength [$net getITerms]]
    }
    set start_guides [eco_guide_snapshot $block]
    global_route -start_incremental
    set added [detour_split $block $xs $ys $found "$label, detour pass $pass"]
    # The resizer estimates the nets that the buffers change from their
    # Steiner trees, as it does the round's own changes (the round set
    # placement estimates before it read the extraction); the other nets
    # keep the extraction. The buffers add a cell delay to each split path,
    # so setup and hold are repaired to the round's margins again.
    repair_design {*}$repair_args
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    eco_report "$label, detour pass $pass"

    # Only new and resized cells move.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } else {
        lappend changed $inst
      }
    }
    set removed 0
    dict for {name master} $start_master {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
      }
    }
    puts "$label, detour pass $pass: [llength $added] buffers on detoured nets, [llength $changed] cells new or resized, $removed removed"
    incr changes [expr {[llength $changed] + $removed}]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "$label, detour pass $pass: [dict size $touched] nets with new global routes"
    global_route -end_incremental
    set regrouted [eco_guide_changes $block $start_guides $touched]
    puts "$label, detour pass $pass: $regrouted other nets got new global routes and lose their wires too"
  }
  return $changes
}
