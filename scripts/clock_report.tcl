source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Skew limits in ps by clock, as the specification derives them.
set skew_limits $::env(CLOCK_SKEW_LIMITS)
set corners $::env(CORNERS)
set failures {}

# PARASITICS
# Extracted parasitics, where CHECK_SPEF names them, are read for every corner.
# Otherwise a routed database is estimated from its global routes. Without
# stored guides the estimate stops with an error, so a routed design is never
# timed as placed.
set block [ord::get_db_block]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "clock tree: parasitics $::env(CHECK_SPEF) not found"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics "extraction ([file tail $::env(CHECK_SPEF)])"
  set routed -1
} else {
  set routed [grt::have_routes]
}
if {!$routed} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {$routed < 0} {
  # read above
} elseif {$routed} {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
sta::find_timing

# SINKS
# Every register and macro clock pin is a sink. Clock gates are not registers
# to the timer, so they count as part of the tree.
set macro_masters {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
    incr macros
  }
}

# A sink is timed on the clock edge that its setup check names, which is the
# falling edge for a negative flop or a high latch.
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# ARRIVALS
# Late arrivals of the active edge, less the time of the source clock edge.
# Keys are clock, corner and group, values the arrivals in ps with their pins.
set arrivals {}
set unclocked {}
set no_edge {}
set ideal {}
set sink_count {registers 0 macros 0}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set group [expr {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] ? "macros" : "registers"}]
  dict incr sink_count $group
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    lappend no_edge $name
    continue
  }
  set latest {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      lappend ideal $name
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    set key [list $clock $corner]
    if {![dict exists $latest $key] || $latency > [dict get $latest $key]} {
      dict set latest $key $latency
    }
  }
  $paths finish
  foreach corner $corners {
    if {[llength [dict filter $latest key [list * $corner]]] == 0} {
      lappend unclocked "$name ($corner)"
    }
  }
  dict for {key latency} $latest {
    dict lappend arrivals [list {*}$key $group] [list $latency $name]
  }
}

# TABLE
# The SRAM clocks are taken early on purpose, so the limit holds within each
# group and the row over all sinks is shown for reference.
set lines {}
lappend lines "Clock insertion delay and skew, late arrivals of the active edge in ps"
lappend lines "Parasitics estimated from $parasitics, skew limits [join [lmap {clock limit} $skew_limits {format "%s ps for %s" $limit $clock}] {, }] within the registers and within the macros of a clock"
lappend lines [format "%-10s %-6s %-10s %7s %9s %9s %9s %8s" clock corner sinks count min mean max skew]
foreach clock_object [all_clocks] {
  if {[$clock_object is_virtual]} {
    continue
  }
  set clock [get_name $clock_object]
  if {![dict exists $skew_limits $clock]} {
    error "clock tree: no skew limit for $clock"
  }
  set skew_limit [dict get $skew_limits $clock]
  foreach corner $corners {
    set all {}
    foreach group {registers macros all} {
      if {$group eq "all"} {
        set values $all
      } elseif {[dict exists $arrivals [list $clock $corner $group]]} {
        set values [dict get $arrivals [list $clock $corner $group]]
        lappend all {*}$values
      } else {
        set values {}
      }
      if {[llength $values] == 0} {
        lappend lines [format "%-10s %-6s %-10s %7d %9s %9s %9s %8s" $clock $corner $group 0 - - - -]
        continue
      }
      set sorted [lsort -real -index 0 $values]
      lassign [lindex $sorted 0] min earliest
      lassign [lindex $sorted end] max latest
      set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
      set skew [expr {$max - $min}]
      lappend lines [format "%-10s %-6s %-10s %7d %9.1f %9.1f %9.1f %8.1f" $clock $corner $group [llength $values] $min $mean $max $skew]
      if {$group ne "all" && $skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %s at the %s corner, above %s ps (%s to %s)" \
          $clock $skew $group $corner $skew_limit $earliest $latest]
      }
    }
    if {[llength $all] == 0} {
      lappend failures "$clock reaches no sink at the $corner corner"
    }
  }
}

# CHECKS
# Each SRAM has exactly one clock pin (clk), so every macro must show up as a sink.
lappend lines "[dict get $sink_count registers] register and [dict get $sink_count macros] macro clock pins, $macros macros"
if {[dict get $sink_count macros] != $macros} {
  lappend failures "[dict get $sink_count macros] macro clock pins found for $macros macros"
}
foreach {list message} [list $unclocked "sinks reached by no clock" $no_edge "sinks without a setup check or clock-to-output arc" \
    [lsort -unique $ideal] "sinks with an ideal clock"] {
  if {[llength $list] > 0} {
    lappend failures "[llength $list] $message: [lrange $list 0 4]"
  }
}
foreach failure $failures {
  lappend lines "FAIL  $failure"
}
lappend lines "[llength $failures] clock checks failed"

set report_file $::env(REPORTS_DIR)/clock_[file rootname [file tail $::env(CHECK_ODB)]].rpt
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $failures] > 0} {
  error "clock tree: [llength $failures] checks failed, see $report_file"
}
