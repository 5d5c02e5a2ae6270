# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# TRANSITION TARGETS
# The clock-pin bar is 60 ps at the typical corner, and the slow corner gives
# clock pins 1.35 times the typical slew (median over the registers of the
# fourth routing run), so clock paths are held to 80 ps at every corner. Data
# paths keep the library's 320 ps.
set_max_transition -clock_path 80 [all_clocks]
set_max_transition -data_path 320 [all_clocks]

# MODE
# Functional operation holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are characterized at the typical corner only, so their
# delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# WEST SAMPLE INPUT, core_clk
set west_inputs [get_ports {in_valid in_data* in_last in_pic_start in_pic_end}]
set_input_delay {*}$core_edge -max 400 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 450 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# EAST SAMPLE OUTPUT, core_clk
set east_outputs [get_ports {out_*}]
set_output_delay {*}$core_edge -max 450 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# REGISTER PORT, cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_edge -max 1800 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 1800 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# SCAN PORTS
# They carry no function in this mode but stay timed. Chain 15 starts in the
# cfg_clk domain and ends in the core_clk domain.
set core_scan_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$cfg_edge -max 1800 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -max 450 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]

# RESETS
# Both reset pins are asynchronous and reach only their own synchronizers.
# Each is sampled by its own clock so that its paths stay checked, is bounded
# to one core period, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The two clocks are asynchronous. Every path from one to the other ends at
# the first stage of a two-flop synchronizer or at a register that takes data
# held stable under a synchronized handshake. Those endpoints are found from
# the registers of each domain, bounded to one core period, and have no hold check.
# An empty list is skipped, since the exception would then cover every path
# launched by the clock.
proc crossing_endpoints {launch capture} {
  set captured {}
  foreach pin [all_registers -clock $capture -data_pins] {
    dict set captured [get_full_name $pin] 1
  }
  set endpoints {}
  foreach pin [sta::get_fanout -from [all_registers -clock $launch -output_pins] -endpoints_only -flat] {
    if {[dict exists $captured [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
  return $endpoints
}

foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
  set endpoints [crossing_endpoints $launch $capture]
  if {[llength $endpoints] > 0} {
    # Asynchronous crossing, bounded to one core period.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to $endpoints
    # Asynchronous crossing, so no hold check.
    set_false_path -hold -from [get_clocks $launch] -to $endpoints
  }
}
