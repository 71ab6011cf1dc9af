# PORT NETS HELD DURING PLACEMENT
unset_dont_touch [get_nets $::held_port_nets]

source $::env(COMMON_FLOW)/post_global_place.tcl
