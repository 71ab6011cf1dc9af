# PORT NETS
# buffer_ports leaves each port buffer on its pin, outside the rows, and the timing-driven placer's
# rebuffering stops on such a driver (RSZ-2008 on pwr_sw_good and mem_rsp_write_ack, runs top_place_9
# and top_place_11). Port nets are held out of buffering until global placement ends; repair_design
# buffers them from placed cells afterwards.
set ::held_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$bterm getName] ni {clk hclk}} {
    lappend ::held_port_nets [$net getName]
  }
}
set_dont_touch [get_nets $::held_port_nets]
utl::info FLW 211 "Held [llength $::held_port_nets] port nets out of buffering in global placement."
