# PORT BUFFERS
#
# Every digital port gets a buffer of its own: an input drives one buffer or inverter and nothing
# else, and an output is driven by a buffer or inverter (sign-off's electrical check). The ports
# that lack one are those whose nets repair never buffers: the slices' scan inputs, which reach a
# slice pin directly, the gated scan outputs, driven by their AND cells, mem_req_ready and
# host_rsp_ready (run rmc_top_route10c), and, once the boundary registers stand at their pins, the
# ports that feed those registers. Each new buffer starts at the point of the spine's rows nearest
# its port; legalisation then finds it a site.
#
# port_buffers PREFIX inserts BUFx4_ASAP7_75t_R cells named PREFIX_<port> on nets PREFIX_net_<port>
# and returns how many it added. Clocks and supplies are left alone.

proc port_buffer_is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

proc port_buffers {prefix} {
  set block [ord::get_db_block]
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
  if {$rows_box eq ""} {
    error "port_buffers: the block has no rows"
  }
  lassign $rows_box x0 y0 x1 y1
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk hclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [port_buffer_is_buffer [lindex $iterms 0]]} {
        continue
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [port_buffer_is_buffer $driver]} {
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
      error "port_buffers: net [$net getName] of port [$bterm getName] not found in the timer"
    }
    insert_buffer -net $sta_net -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$name -net_name ${prefix}_net_$name
    incr added
  }
  return $added
}
