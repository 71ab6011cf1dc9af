# ECO DESIGN EDITS OF THE TOP: THE NETS OF THE NORTH AND SOUTH PORTS
#
# Sourced by flow/common/eco.tcl (ECO_DESIGN_TCL). Without strip rows the AHB, power-state and test
# ports reach the spine over a slice on M7, about 210 um with no row to put a buffer in. At the locked
# BUFx4 port driver their first loads read up to 1.16 ns of slew at SS (run top_route_10), and no
# buffer in the spine can shorten that wire.
#
# On such a floorplan every north and south port net is kept from the repairs (::eco_keep_nets). With
# ECO_PORT_WIDE=1 the input nets also get a non-default rule of 0.16 um on M7 (the next width in the
# layer's width table, a fifth of the resistance) and are routed again (::eco_nets). Where the
# floorplan has rows in the strips beside the slices, these nets run down a strip with buffers and
# repeaters, and the repairs treat them as any other net.

set block [ord::get_db_block]
set die [$block getDieArea]

# STRIP ROWS
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_low [$die yMax]
set spine_high [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $die_centre && [$box xMax] >= $die_centre} {
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
  }
}
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_low || [$box yMin] >= $spine_high} {
    incr strip_rows
  }
}

# PORT NETS OVER THE SLICES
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
if {$strip_rows > 0} {
  utl::info FLW 246 "ECO: $strip_rows strip rows, so the [llength $port_nets] nets of north and south ports are neither kept nor widened."
} else {
  set ::eco_keep_nets [lsort -unique [concat $::eco_keep_nets $port_nets]]
  utl::info FLW 242 "ECO: [llength $port_nets] nets of north and south ports kept from repair, [llength $port_inputs] of them inputs."
}

if {$strip_rows == 0 && [info exists ::env(ECO_PORT_WIDE)] && $::env(ECO_PORT_WIDE)} {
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
# A buffer inserted on a routed net leaves the old wire on the net that now ends at the port, and
# repair_design then stops on it (RSZ-0074, a route to 1 pin of 2). Both nets of every new buffer
# lose their wires and are routed again.
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  set added [port_buffers eco_port_buf]
  set rerouted {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  set ::eco_nets [lsort -unique [concat $::eco_nets $rerouted]]
  utl::info FLW 244 "ECO: $added port buffers added, [llength [lsort -unique $rerouted]] nets to route again."
}
