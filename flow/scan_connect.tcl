# SHIFT CONNECTIONS
# Shared by the stitching after global placement and the reordering after the
# clock tree. Every scan port gets a buffer of its own, so that no port ever
# shares a net with functional loads: a later move of a chain's end then
# rewires only that buffer. (The first routed netlist showed why: the port
# had been joined to the last flop's functional output net, repair buffered
# that net with the port and its loads behind one buffer, and the reordering
# moved that buffer's input to the new last flop, which changed the function
# of the logic behind it. Where a port leaves a shared net, that net is renamed:
# it still bears the port's name, and the netlist writer would write it as the
# port bit.)
set ::scan_port_buffer BUFx4_ASAP7_75t_R

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A buffer of the port's own, placed at the port's pin and left to the next
# legalization.
proc scan_port_buffer {port} {
  set block [ord::get_db_block]
  set name "scan_port_buf_[regsub -all {[][]} $port {}]"
  set base $name
  for {set n 1} {[$block findInst $name] ne "NULL"} {incr n} {
    set name "${base}_$n"
  }
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  if {$master eq "NULL"} {
    utl::error FLW 52 "scan port buffer $::scan_port_buffer not found"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$mterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  return $buffer
}

# True when the net has no load but the port itself and the given driver.
proc port_only_net {net driver} {
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 1}]
}

# The net that feeds the first flop of a chain: the output of the port's own
# buffer, which is added where the port has none.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [regsub -all {[][]} $port _]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [output_net $buffer Y [$buffer getName]_out]
  }
  # Loads on the port's net other than a buffer move behind the new buffer.
  set buffer [scan_port_buffer $port]
  set out [odb::dbNet_create $block "[$buffer getName]_out"]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $out
}

# The port is driven from the chain's last flop through a buffer of its own.
# Where the port's buffer serves the port alone, only its input moves.
# Otherwise the port leaves its old net, whose loads keep their driver, and a
# new buffer drives it. A tie cell left without loads is removed.
proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set tied ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [port_only_net $old $driver]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$old ne "NULL"} {
      set tied $old
      $bterm disconnect
      # The old net keeps its loads under a name of its own: left with the
      # port's name, the netlist writer would give it the port bit, which the
      # new buffer also drives.
      set name "scan_port_func_[regsub -all {[][]} $port {}]"
      set base $name
      for {set n 1} {[$block findNet $name] ne "NULL"} {incr n} {
        set name "${base}_$n"
      }
      $old rename $name
    }
    set buffer [scan_port_buffer $port]
    set out [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $bterm connect $out
  }
  if {$tied ne "" && $tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}
