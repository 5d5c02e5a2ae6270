set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Each flop becomes the scan flop of the same edge, drive and Vt flavour.
# A sequential cell without a twin stops the flow, since it would be left out
# of the chains.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $name -> edge drive flavour]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${flavour}"
  }
  if {[regexp {^SDF[HL]x} $name]} {
    return $name
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    utl::error FLW 11 "$name has no scan flop with the same pins"
  }
  return ""
}

# DEAD LOGIC
# Removed first, because a flop on the kept tie net below is never removed.
eliminate_dead_logic

# SCAN ENABLE AND SHIFT INPUT
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 12 "scan_en drives no net"
}

# Each group of 50 flops gets a buffer of the enable and a tie cell of its own.
# Nets of 17,600 pins kept the first repair of global placement in Steiner tree
# builds for over 20 minutes. The shift inputs wait on their tie cells until the
# chains are stitched by location after global placement, so the tie nets are
# kept from tie and fanout repair.
set group_size 50
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_cell]
set buffer_master [$db findMaster [regsub {^TIELOx1} $tie_cell BUFx2]]

proc new_group {block group scan_en tie_master tie_port buffer_master} {
  set tie [odb::dbInst_create $block $tie_master scan_tie_lo_$group]
  set tie_net [odb::dbNet_create $block scan_tie_lo_$group]
  [$tie findITerm $tie_port] connect $tie_net

  set buffer [odb::dbInst_create $block $buffer_master scan_en_buf_$group]
  set enable_net [odb::dbNet_create $block scan_en_$group]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $enable_net
  return [list $enable_net $tie_net]
}

# SWAP
# swapMaster needs identical pins, so each flop is rebuilt under its own name
# and its D, CLK and QN nets are carried over.
set tie_nets {}
set count 0
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || $twin eq [$master getName]} {
    continue
  }
  if {$count % $group_size == 0} {
    lassign [new_group $block [expr {$count / $group_size}] $scan_en $tie_master $tie_port $buffer_master] \
      enable_net tie_net
    lappend tie_nets $tie_net
  }
  incr count

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
  dict incr swapped $twin
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
dict for {twin count} $swapped {
  puts "Scan: $count flops swapped for $twin"
}

# CONSTRAINTS
# Destroying a flop drops its pins from the exceptions of the SDC, and the
# crossing exceptions, which list their endpoints, then widen to every path of
# their clock. They are removed and the stage's SDC is read again onto the new
# flops, which keep the old names.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
}
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# The flow leaves scan_en free, so that port buffering and repair build its
# tree. Held at 0 it is skipped by both, and its slew still reaches the
# function through the SRAM enables (209 ns at 540 loads, -6.4 ns of slack).
# Sign-off and the checks hold it by the case analysis of each mode.
unset_case_analysis [get_ports scan_en]

global_connect
