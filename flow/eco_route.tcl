# ECO STAGE, DETAILED ROUTE
# A session without the timer and the extracted parasitics, so that the
# router has the machine's memory. The global routes of the touched nets are
# stored in the database, and every other net keeps its detailed wire.
# ECO_ROUTE_INPUT names the database and ECO_ROUTE_CHANGES the repair's
# count of changes. With ECO_ROUTE_FULL = 1 every wire is removed first and
# the router takes the whole block from its global routes: the fallback of
# the make target when the route that keeps the wires fails or leaves
# violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_CHANGES)]
set changes [string trim [read $stream]]
close $stream
if {$changes == 0} {
  puts "ECO: no change, the detailed route stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch. Given the log of such a run as
# ECO_ROUTE_OPEN_FROM, the nets of the pins that it names lose their wires
# as well, and the route is run again.
if {[info exists ::env(ECO_ROUTE_OPEN_FROM)] && $::env(ECO_ROUTE_OPEN_FROM) ne ""} {
  set stream [open $::env(ECO_ROUTE_OPEN_FROM)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set opened 0
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO route: pin $pin of DRT-1231 not found"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  if {$opened == 0} {
    error "ECO route: no net to open from the DRT-1231 lines of $::env(ECO_ROUTE_OPEN_FROM)"
  }
  puts "ECO route: $opened nets of pins without access points lose their wires"
}

if {$::env(ECO_ROUTE_FULL)} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: the whole block is routed again"
}
eco_wire_report $block "ECO route"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set start [clock seconds]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations after [expr {([clock seconds] - $start) / 60}] min"
if {$violations > 0} {
  error "ECO route: $violations violations remain"
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
