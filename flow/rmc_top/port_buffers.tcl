# PORT BUFFERS
#
# Every digital port gets a buffer of its own: an input drives one buffer or inverter and nothing
# else, and an output is driven by a buffer or inverter that drives nothing else (sign-off's
# electrical check). The ports
# that lack one are those whose nets repair never buffers: the slices' scan inputs, which reach a
# slice pin directly, the gated scan outputs, driven by their AND cells, mem_req_ready and
# host_rsp_ready (run rmc_top_route10c), and, once the boundary registers stand at their pins, the
# ports that feed those registers. Each new buffer starts at the point of the rows nearest its port
# (in the spine for the west and east ports, in a strip for the north and south ones); legalisation
# then finds it a site.
#
# A port whose own buffer or inverter stands farther than PORT_BUFFER_REACH um (default 50) from that
# point gets one more there: the timing-driven placer left the inverters of 125 west outputs
# (host_rsp_rdata) over 150 um from their pins, mid-spine, and the port nets then read up to 0.75 ns of
# slew at the pin, which repair leaves alone since the pin is a port (run top_grt_18).
#
# port_buffers PREFIX inserts BUFx4_ASAP7_75t_R cells named PREFIX_<port> on nets PREFIX_net_<port>
# and returns how many it added. A north or south port's buffer, which stands in a strip, gets a
# second one, PREFIX_strip_<port>, where the strip meets the spine. Clocks and supplies are left alone.

proc port_buffer_is_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# Distance in um from the centre of ITERM's cell to the point X Y in database units.
proc port_buffer_distance {iterm x y dbu} {
  set box [[$iterm getInst] getBBox]
  expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}
}

proc port_buffers {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {[info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) : 50}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$rows eq ""} {
    error "port_buffers: the block has no rows"
  }
  set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  set die_centre [expr {[[$block getDieArea] xMax] / 2}]
  set spine_low [[$block getDieArea] yMax]
  set spine_high 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x0 <= $die_centre && $x1 >= $die_centre} {
      set spine_low [expr {min($spine_low, $y0)}]
      set spine_high [expr {max($spine_high, $y1)}]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk hclk}} {
      continue
    }
    set box [$bterm getBBox]
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1
      set row_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $x0), $x1 - 2 * $dbu)}]
      set row_y $y0
      set distance [expr {abs($row_x - ([$box xMin] + [$box xMax]) / 2) + abs($row_y - ([$box yMin] + [$box yMax]) / 2)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row_x $row_y]
      }
    }
    lassign $best distance x y
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [port_buffer_is_buffer [lindex $iterms 0]]
          && [port_buffer_distance [lindex $iterms 0] $x $y $dbu] <= $reach} {
        continue
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver {}
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "" && [port_buffer_is_buffer $driver] && [port_buffer_distance $driver $x $y $dbu] <= $reach} {
        continue
      }
    } else {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set sta_net [get_nets [$net getName]]
      if {[llength $sta_net] != 1} {
        error "port_buffers: net [$net getName] of port [$bterm getName] not found in the timer"
      }
      insert_buffer -net $sta_net -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${prefix}_$name -net_name ${prefix}_net_$name
    } else {
      # An output's buffer drives the port alone: inserted on the whole net, it would carry the net's
      # cells inside the spine too, and mem_rsp_ready, which is also the spine's reset to 490 flops,
      # then reached them from the east edge and back, 0.6 ns later (top_grt_21, -204 ps).
      set sta_port [get_ports [$bterm getName]]
      if {[llength $sta_port] != 1} {
        error "port_buffers: port [$bterm getName] not found in the timer"
      }
      insert_buffer -load_pins $sta_port -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${prefix}_$name -net_name ${prefix}_net_$name
      if {[llength [[$bterm getNet] getITerms]] != 1} {
        error "port_buffers: the buffer of [$bterm getName] does not drive the port alone"
      }
    }
    incr added

    # STRIP END
    # A buffer in a strip gets a second one where the strip meets the spine, so that repair buffers
    # the stretch between them along the strip. Without it, repair spaces its repeaters along the
    # straight line to the far end, and legalisation puts the middle of a long scan net into the
    # spine, from where it crosses a slice.
    if {$y >= $spine_low && $y < $spine_high} continue
    set end [list [lindex $location 0] [expr {double($y < $spine_low ? $spine_low : $spine_high - $row_height) / $dbu}]]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [get_nets [[[$buffer findITerm Y] getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location $end -buffer_name ${prefix}_strip_$name -net_name ${prefix}_strip_net_$name
    } else {
      insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell BUFx4_ASAP7_75t_R \
        -location $end -buffer_name ${prefix}_strip_$name -net_name ${prefix}_strip_net_$name
    }
  }
  return $added
}
