# LOGIC NETLIST OF A DATABASE
# Writes one line per instance of CHECK_ODB to NETLIST_OUT: name, master and
# each signal pin with its net, sorted. Physical-only cells (fill, decap,
# taps) and supply pins are left out, so that two databases whose logic is
# the same give the same lines whatever the finishing stages added. Used by
# make rtl-stand-in (scripts/netlist_same.py compares two such files).
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "netlist dump: no block in $::env(CHECK_ODB)"
}
set stream [open $::env(NETLIST_OUT) w]
set count 0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
    incr skipped
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $stream "[$inst getName] $name [lsort $pins]"
  incr count
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $stream "port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
close $stream
puts "netlist dump: $count instances and [llength [$block getBTerms]] ports of $::env(CHECK_ODB), $skipped physical-only cells left out"
