set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# WEST EDGE, M4
# Samples enter at mid-height, the test inputs below them.
set_io_pin_constraint -region left:[span [expr {0.34 * $height}] [expr {0.66 * $height}]] \
  -pin_names [port_names {in_*}]
set_io_pin_constraint -region left:[span [expr {0.12 * $height}] [expr {0.30 * $height}]] \
  -pin_names [port_names {scan_en test_mode scan_in*}]

# EAST EDGE, M4
# Samples leave above the SRAM row, which stands on the south edge of the core.
set row_top [expr {[[$block getCoreArea] yMin] / double($dbu) + [[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set_io_pin_constraint -region right:[span [expr {$row_top + 6.0}] [expr {$height - 6.0}]] \
  -pin_names [port_names {out_*}]

# NORTH EDGE, M5
# Clocks and resets in the middle, the register port east of the solver SRAM.
set_io_pin_constraint -region top:[span [expr {0.44 * $width}] [expr {0.52 * $width}]] \
  -pin_names [port_names {core_clk core_rst_n cfg_clk cfg_rst_n}]
set_io_pin_constraint -region top:[span [expr {0.74 * $width}] [expr {0.98 * $width}]] \
  -pin_names [port_names {reg_*}]
set_io_pin_constraint -region top:[span [expr {0.06 * $width}] [expr {0.30 * $width}]] \
  -pin_names [port_names {scan_out*}]
