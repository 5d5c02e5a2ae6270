source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set sdc_file $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc_file]]
set report_file $::env(REPORTS_DIR)/check_setup_$mode.rpt
puts "Checking $sdc_file"

# NO-MATCH IS FATAL
# OpenSTA only warns when a name matches nothing and then drops the constraint
# or widens it. While the SDC is read, those warnings raise an error instead.
set no_match {101 143 349 351 353 354 355 356 357 359 361 363 366 471 472 473}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {$id in $::no_match} {
    error "STA-[format %04d $id] $message"
  }
  ::sta::sta_warn_plain $id $message
}
read_sdc $sdc_file
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# HELD-OPEN CLOCK GATES
# With scan_en at 1 the clock gates pass the clock, but OpenSTA sees no edge
# through an ICG whose enable is held at 1. The registers behind such a gate
# and everything they drive are then untimed here, though not at sign-off.
# Those endpoints are excused in this mode, and only those.
set gated_clocks {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend gated_clocks {*}[get_pins -of_objects $inst -filter "direction == output"]
      break
    }
  }
}
set held_open {}
if {[llength $gated_clocks] > 0} {
  set gated_registers {}
  foreach pin [sta::get_fanout -from $gated_clocks -flat] {
    set inst [get_cells -of_objects $pin]
    foreach data [get_pins -of_objects $inst -filter "direction == input"] {
      dict set held_open [get_full_name $data] 1
    }
    lappend gated_registers {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
  foreach pin [sta::get_fanout -from $gated_registers -flat] {
    dict set held_open [get_full_name $pin] 1
  }
}

# SETUP CHECKS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_file
set report [split [read [set channel [open $report_file]]] "\n"]
close $channel

set failures 0
set excused 0
set section ""
foreach line $report {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    puts $line
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section] && [dict exists $held_open $item]} {
    incr excused
    continue
  }
  puts "  $item"
  incr failures
}

puts "$mode: $failures setup problems, $excused endpoints behind held-open clock gates"
if {$failures > 0} {
  error "$mode: constraints leave $failures problems, see $report_file"
}
