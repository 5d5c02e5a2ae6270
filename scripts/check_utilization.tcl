source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc check {condition message} {
  if {$condition} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# AREAS
# Taps, fill and decap cells (LEF classes WELLTAP and SPACER) and antenna
# diodes are physical-only and are summed apart from the logic cells.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
set logic_cells 0
set physical_cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr macros
  } elseif {[$master getType] in $physical_types} {
    set physical_area [expr {$physical_area + $size}]
    incr physical_cells
  } else {
    set logic_area [expr {$logic_area + $size}]
    incr logic_cells
  }
}

# Utilization counts logic cells and macros over the core, as the floorplan does.
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
set with_physical [expr {100.0 * ($logic_area + $physical_area + $macro_area) / $core_area}]
set row_area [expr {$core_area - $macro_area}]
set cell_density [expr {100.0 * $logic_area / $row_area}]

puts [format "%-38s %12s %8s" "" "area um2" count]
puts [format "%-38s %12.1f" "core ([format %.3f $core_width] x [format %.3f $core_height] um)" $core_area]
puts [format "%-38s %12.1f %8d" "macros" $macro_area $macros]
puts [format "%-38s %12.1f %8d" "logic cells" $logic_area $logic_cells]
puts [format "%-38s %12.1f %8d" "taps, fill, decap and diodes" $physical_area $physical_cells]
puts [format "%-38s %11.2f%%" "utilization" $utilization]
puts [format "%-38s %11.2f%%" "utilization with physical cells" $with_physical]
puts [format "%-38s %11.2f%%" "logic cells over the core less macros" $cell_density]
report_design_area

# CHECKS
check [expr {$logic_cells > 0 && $core_area > 0}] "$logic_cells logic cells in a core of [format %.1f $core_area] um2"
if {![info exists ::env(UTIL_MAX_PCT)]} {
  puts "FAIL  no utilization limit given (UTIL_MAX_PCT)"
  incr failures
} else {
  check [expr {$utilization <= $::env(UTIL_MAX_PCT)}] \
    [format "utilization %.2f%%, at most %s%%" $utilization $::env(UTIL_MAX_PCT)]
}

# The outline is fixed once known. Half a nanometre absorbs the rounding of microns to database units.
foreach {name measured} [list CORE_WIDTH $core_width CORE_HEIGHT $core_height] {
  if {[info exists ::env($name)]} {
    check [expr {abs($measured - $::env($name)) <= 0.0005}] \
      [format "core %s %.3f um, expected %s um" [string tolower [string range $name 5 end]] $measured $::env($name)]
  } else {
    puts "core [string tolower [string range $name 5 end]] not checked ($name not set)"
  }
}

if {$failures > 0} {
  error "utilization: $failures checks failed"
}
