# PORT NETS HELD DURING PLACEMENT
unset_dont_touch [get_nets $::held_port_nets]

# SCAN PIN SIDES (scan_pins.tcl): a scan pin whose chain end has crossed the die's centre moves to
# the other strip, before the port buffers and the repair take its net.
source $::env(TOP_FLOW)/scan_pins.tcl
utl::info FLW 273 "Scan pins: [scan_pins_follow_chains] moved to the strip of their chain's end."

# BOUNDARY REGISTERS (boundary_registers.tcl): each register that a port ties to directly goes to
# the row nearest its pin, before detailed placement legalises it.
source $::env(TOP_FLOW)/boundary_registers.tcl

# PORT BUFFERS (port_buffers.tcl): a buffer at every port that has none, between the port and its
# boundary register too, before repair and the tree, so that the main route takes their nets.
source $::env(TOP_FLOW)/port_buffers.tcl
utl::info FLW 262 "Port buffers: [port_buffers port_buf] added after global placement."

# TEST MODE NET: pre_resize.tcl frees test_mode for the repair after this stage.

source $::env(COMMON_FLOW)/post_global_place.tcl
