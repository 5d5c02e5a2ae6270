# ECO ROUTE PROBE, REPAIR SESSION
# On the platform's small design (gcd), after its detailed route: hold
# repair to a margin that adds a few buffers, the ECO stage's legalization
# with the unchanged cells locked, the wires taken off the touched nets, and
# incremental global routing, as in flow/eco.tcl. PROBE_PARASITICS chooses
# how the session gets the route's parasitics: "extract" runs the extractor
# here, as the ECO stage did before, and "spef" reads the SPEF that
# flow/eco_extract.tcl wrote in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/eco_guides.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

if {$::env(PROBE_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$::env(PROBE_PARASITICS) eq "spef"} {
  read_spef $::env(PROBE_SPEF)
} else {
  error "PROBE_PARASITICS must be extract or spef"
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
repair_timing -hold -hold_margin 35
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental
puts "probe: [llength $changed] cells new or resized, [dict size $touched] nets touched,\
  [eco_guide_changes $block $start_guides $touched] other nets with new guides"
if {[llength $changed] == 0} {
  error "probe: the repair changed nothing, so the probe tests nothing"
}
orfs_write_db $::env(RESULTS_DIR)/probe_$::env(PROBE_PARASITICS).odb
set stream [open $::env(RESULTS_DIR)/probe_$::env(PROBE_PARASITICS).changes w]
puts $stream [llength $changed]
close $stream
