# ECO DESIGN EDITS OF THE TOP: THE NETS OF THE NORTH AND SOUTH PORTS
#
# Sourced by flow/common/eco.tcl (ECO_DESIGN_TCL). The AHB, power-state and test ports stand on the
# north and south edges and reach the spine over a slice on M7 (the architecture's floorplan), about
# 210 um with no row to put a buffer in. At the locked BUFx4 port driver their first loads read up to
# 1.16 ns of slew at SS (run top_route_10), and no buffer in the spine can shorten that wire.
#
# Every such net is kept from the repairs (::eco_keep_nets). With ECO_PORT_WIDE=1 the input nets also
# get a non-default rule of 0.16 um on M7 (the next width in the layer's width table, a fifth of the
# resistance) and are routed again (::eco_nets).

set block [ord::get_db_block]
set die [$block getDieArea]
set port_nets {}
set port_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]} {
    lappend port_nets [$net getName]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend port_inputs [$net getName]
    }
  }
}
if {[llength $port_nets] == 0} {
  error "ECO: no port on the north or south edge"
}
set ::eco_keep_nets [lsort -unique [concat $::eco_keep_nets $port_nets]]
utl::info FLW 242 "ECO: [llength $port_nets] nets of north and south ports kept from repair, [llength $port_inputs] of them inputs."

if {[info exists ::env(ECO_PORT_WIDE)] && $::env(ECO_PORT_WIDE)} {
  # Every routing layer keeps its own width and spacing; M7 takes the wide width.
  create_ndr -name port_wide_m7 -width {M1:M6 *1 M7 0.16} -spacing {M1:M7 *1}
  set rule [$block findNonDefaultRule port_wide_m7]
  if {$rule eq "NULL"} {
    error "ECO: the rule port_wide_m7 was not made"
  }
  # Their wires come off here, so that the global route gives them new guides under the rule.
  foreach name $port_inputs {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::eco_nets [lsort -unique [concat $::eco_nets $port_inputs]]
  utl::info FLW 243 "ECO: [llength $port_inputs] input nets of north and south ports take 0.16 um on M7."
}

# PORT BUFFERS (ECO_PORT_BUFFERS=1): port_buffers.tcl, as in the flow after global placement.
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  utl::info FLW 244 "ECO: [port_buffers eco_port_buf] port buffers added."
}
