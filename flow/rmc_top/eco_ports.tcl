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

# PORT BUFFERS (ECO_PORT_BUFFERS=1)
# Every digital port has a buffer of its own: an input drives one buffer or inverter and nothing
# else, and an output is driven by a buffer or inverter. In top_route_10 mem_req_ready and
# host_rsp_ready reach logic directly, and so do the scan inputs of the slices' chains and the gated
# scan outputs (sign-off's electrical check, run rmc_top_route10c). Each new
# buffer starts at the point of the spine's rows nearest its port; legalisation then finds it a site.
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)} {
  set dbu [$block getDbUnitsPerMicron]
  set rows_box {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$rows_box eq ""} {
      set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $rows_box x0 y0 x1 y1
      set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  lassign $rows_box x0 y0 x1 y1
  # A buffer or an inverter stands between a port and the logic.
  proc eco_is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [eco_is_buffer [lindex $iterms 0]]} {
        continue
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [eco_is_buffer $driver]} {
        continue
      }
    } else {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $x0), $x1 - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $y0), $y1 - $dbu)}]
    set name [string map {[ _ ] _} [$bterm getName]]
    set sta_net [get_nets [$net getName]]
    if {[llength $sta_net] != 1} {
      error "ECO: net [$net getName] of port [$bterm getName] not found in the timer"
    }
    insert_buffer -net $sta_net -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_buf_$name -net_name eco_port_net_$name
    incr added
  }
  utl::info FLW 244 "ECO: $added port buffers added."
}
