# PORT NETS HELD DURING PLACEMENT
unset_dont_touch [get_nets $::held_port_nets]

# BOUNDARY REGISTERS (boundary_registers.tcl): each register that a port ties to directly goes to
# the row nearest its pin, before detailed placement legalises it.
source $::env(TOP_FLOW)/boundary_registers.tcl

source $::env(COMMON_FLOW)/post_global_place.tcl
