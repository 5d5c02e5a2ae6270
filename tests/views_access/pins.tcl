# PIN PLAN
# Requests enter on the west edge and responses leave on the east edge (M4),
# clock and reset come in on the north edge (M5). The regions are narrow, so
# that the pins stand two tracks apart as in the block's groups.
set_io_pin_constraint -region left:6.0-9.6 -pin_names {req_msg* req_val req_rdy}
set_io_pin_constraint -region right:7.2-9.6 -pin_names {resp_msg* resp_val resp_rdy}
set_io_pin_constraint -region top:12.0-13.0 -pin_names {clk reset}
