set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own next to its pin, fed from the net
# one level above the leaf buffer nearest that pin, so that it is clocked
# one buffer ahead of the flops. The SRAM inputs need 50 ps of hold, and the
# early clock gives it from the flops that drive them without a chain of
# delay cells. Setup into the SRAMs has room. A pin hung straight on a tree
# net saw up to 108 ps of slew at the typical corner.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        # A leaf drives registers. A buffer that drives only clock gates,
        # such as the tree's delay buffers near its root, is not one.
        set drives_sinks 0
        foreach load [$output getITerms] {
          set load_master [[[$load getInst] getMaster] getName]
          if {[$load isInputSignal] && ([string match SDF* $load_master] || [string match DFF* $load_master])} {
            set drives_sinks 1
          }
        }
        lappend nets $output
        if {$drives_sinks} {
          lappend leaves $inst
        }
      }
    }
  }
  return $leaves
}

set root [[$block findBTerm core_clk] getNet]
set leaves [leaf_buffers $root]
if {[llength $leaves] == 0} {
  utl::error FLW 32 "core_clk has no leaf buffers"
}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm A] getNet]
  set driver [tree_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clkbuf"]
  [$buffer findITerm A] connect $net
  set sram_net [odb::dbNet_create $block "${name}_clk"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin disconnect
  $pin connect $sram_net
  # Beside the pin, on the side of the macro that holds it.
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$box xMin] - 2 * $dbu - [$sram_buffer getWidth] : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock tree: $name on [$net getName] by its own buffer, from [$best getName]\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
global_connect

# CHAIN ORDER
source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, so the SDC is read again
# now that the tree exists. The flow leaves scan_en and test_mode free, as at
# the floorplan.
set ::clock_tree_built 1
source $::env(ALF_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
