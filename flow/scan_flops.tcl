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

# SCAN ENABLE AND SHIFT INPUT
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 12 "scan_en drives no net"
}

# The shift inputs wait on one tie cell until the chains are stitched by
# location after global placement. The net is kept from tie and fanout repair,
# which would otherwise give every flop a tie cell of its own.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
set scan_tie [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm $tie_port] connect $scan_tie

# SWAP
# Dead logic goes first, because a flop on the kept tie net is never removed.
eliminate_dead_logic

# swapMaster needs identical pins, so each flop is rebuilt under its own name
# and its D, CLK and QN nets are carried over.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || $twin eq [$master getName]} {
    continue
  }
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
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect $scan_tie
  dict incr swapped $twin
}
$scan_tie setDoNotTouch 1
dict for {twin count} $swapped {
  puts "Scan: $count flops swapped for $twin"
}

global_connect
