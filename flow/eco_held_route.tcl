# ECO STAGE, DETAILED ROUTE OF THE CHANGED NETS ALONE
# The detailed router, given a routed block, routes every regular net again
# from its guides even where the wire is kept (see flow/flow.mk). Here every
# net that keeps its wire is held instead: its wire is detached from the net,
# its shapes are copied to special wiring of the net, and the net is marked
# special, so that the router sees those shapes as fixed and routes only the
# nets without a wire (the changed nets, whose guides the ECO round stored).
# After the route the special copies are removed, the nets are regular again
# and take their own wires back, so every held wire is the one it was.
# ECO_ROUTE_INPUT names the database and ECO_ROUTE_CHANGES the round's count
# of changes. The session fails when a held net's wire does not come back
# whole, when a multi-pin net stays without a wire, or on any violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set label "ECO held route"

set stream [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_CHANGES)]
set changes [string trim [read $stream]]
close $stream
if {$changes == 0} {
  puts "$label: no change, the detailed route stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

proc term_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# The shapes of a wire as a list of {layer-or-via x1 y1 x2 y2 is_via}.
proc wire_shapes {wire} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set tech 1
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set tech 0
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $tech $x $y]
      } else {
        lappend shapes [list seg [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pshape
  return $shapes
}

proc wire_signature {wire} {
  set signature {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object
    if {$kind eq "via"} {
      lappend signature [list via [$object getName] {*}[lrange $shape 3 end]]
    } else {
      lappend signature [list seg [$object getName] {*}[lrange $shape 2 end]]
    }
  }
  return [lsort $signature]
}

# The guides of a net as a list of {layer via-layer x1 y1 x2 y2 congested
# jumper connected-to-term}.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc guide_signature {net} {
  set signature {}
  foreach guide [net_guides $net] {
    lassign $guide layer via
    set via_name [expr {$via eq "NULL" ? "-" : [$via getName]}]
    lappend signature [list [$layer getName] $via_name {*}[lrange $guide 2 end]]
  }
  return [lsort $signature]
}

# HOLD
# A held net also loses its guides for the route, since the router reads the
# guides of every net; they are put back afterwards.
set held {}
set open {}
set shape_count 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[term_count $net] >= 2} {
      lappend open [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via tech x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr shape_count
  }
  lappend held [list $net $wire [wire_signature $wire] [net_guides $net] [guide_signature $net]]
  $net clearGuides
  $wire detach
  $net setSpecial
}
puts "$label: [llength $held] nets held ($shape_count shapes as special wiring), [llength $open] nets to route in [expr {[clock seconds] - $start}] s"
foreach name $open {
  puts "$label: routes $name"
}
if {[llength $open] == 0} {
  error "$label: the round counts $changes changes but no multi-pin net is without a wire"
}

# ACCESS POINTS
# The round's new cells have no access points while every other instance
# keeps those of the earlier route, and the router, which then computes them
# for the new cells alone, crashed on writing them back (in
# dbITerm::setAccessPoint, on this block). So every access point is removed
# and the router computes all of them again, as on a fresh placement; this
# changes no shape.
set masters [dict create]
set slots 0
set fresh 0
foreach inst [$block getInsts] {
  set idx [$inst getPinAccessIdx]
  if {$idx < 0} {
    incr fresh
  } elseif {$idx + 1 > $slots} {
    set slots [expr {$idx + 1}]
  }
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set idx 0} {$idx < $slots} {incr idx} {
        $mpin clearPinAccess $idx
      }
    }
  }
}
set removed 0
foreach ap [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $ap
  incr removed
}
puts "$label: access points of $slots pin access sets cleared on [dict size $masters] masters ($fresh instances had none), $removed block access points removed"

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set start [clock seconds]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "$label: $violations violations after [expr {([clock seconds] - $start) / 60}] min"
if {$violations > 0} {
  error "$label: $violations violations remain"
}

# RELEASE
# The ECO route probe (tests/eco_route) sets ECO_HELD_ROUTE_BREAK to 1 to give
# the first two held nets each other's wires, which the comparison must catch.
if {[info exists ::env(ECO_HELD_ROUTE_BREAK)] && $::env(ECO_HELD_ROUTE_BREAK) == 1} {
  if {[llength $held] < 2} {
    error "$label: the break needs two held nets"
  }
  set first [lindex $held 0]
  set second [lindex $held 1]
  lset held 0 1 [lindex $second 1]
  lset held 1 1 [lindex $first 1]
  puts "$label: probe break, [[lindex $first 0] getName] and [[lindex $second 0] getName] swap wires"
}
set start [clock seconds]
set restored 0
foreach entry $held {
  lassign $entry net wire signature guides guide_signature
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "$label: held net [$net getName] got a wire from the router"
  }
  $wire attach $net
  if {[wire_signature [$net getWire]] ne $signature} {
    error "$label: held net [$net getName] did not get its wire back whole"
  }
  if {[llength [$net getGuides]] > 0} {
    error "$label: held net [$net getName] got guides from the router"
  }
  foreach guide $guides {
    lassign $guide layer via x1 y1 x2 y2 congested jumper term
    set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
  if {[guide_signature $net] ne $guide_signature} {
    error "$label: held net [$net getName] did not get its guides back whole"
  }
  incr restored
}
puts "$label: $restored held nets took their wires back in [expr {[clock seconds] - $start}] s"
foreach name $open {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "$label: $name has no wire after the route"
  }
  puts "$label: $name routed, [llength [wire_shapes [$net getWire]]] shapes"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [term_count $net] >= 2} {
    error "$label: [$net getName] has no wire"
  }
  if {[llength [$net getSWires]] > 0 && ![$net isSpecial]} {
    error "$label: [$net getName] keeps special wiring"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
