# PORT NETS HELD DURING PLACEMENT
unset_dont_touch [get_nets $::held_port_nets]

# BOUNDARY REGISTERS (boundary_registers.tcl): each register that a port ties to directly goes to
# the row nearest its pin, before detailed placement legalises it.
source $::env(TOP_FLOW)/boundary_registers.tcl

# PORT BUFFERS (port_buffers.tcl): a buffer at every port that has none, between the port and its
# boundary register too, before repair and the tree, so that the main route takes their nets.
source $::env(TOP_FLOW)/port_buffers.tcl
utl::info FLW 262 "Port buffers: [port_buffers port_buf] added after global placement."

# TEST MODE NET: pre_resize.tcl frees test_mode for the repair after this stage.

source $::env(COMMON_FLOW)/post_global_place.tcl
