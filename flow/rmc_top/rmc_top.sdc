# The flow leaves scan_en free, so that shift paths get repair too, and holds test_mode at 0 (below).
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
set hclk_period 2500
if {$mode eq "shift"} {
  set hclk_period 10000
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST MODES
# Each mode holds the test controls at the values of its tester program.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The flow holds test_mode at 0, as every sign-off mode holds it constant. Left free, the port's own
  # paths through the clamp enable into the FIFOs' clock-gate enables (over 1.2 ns from the south pin)
  # steered the timing-driven placer, which spread the spine's cells along its whole length (placed
  # WNS -180.5 ps in func, run top_place_16), and were 7,500 of the 8,180 setup misses in the tree
  # stage's repair, which could not converge on them (run top_cts_16). Held at 0: placed WNS +3.3 ps
  # and 102 misses before the tree's repair (runs top_place_17, top_cts_17). test_mode=1 only forces
  # the clamps open and gates scan_out, so the data paths through the clamps are the same as in func,
  # and the scan_out ports have the shift clock's period.
  set_case_analysis 0 [get_ports test_mode]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# SLEW AT THE BOUNDARIES
# The kit's cells limit slew to 320 ps, but the slice's timing view and the ports carry no limit, so
# repair left 622 of the 2,664 slice input pins over 320 ps (up to 1.05 ns on req_wdata[58] of
# g_slice[7]) and 198 output ports up to 0.75 ns (run top_grt_18, own check with placement
# parasitics). The slice was signed off with a BUFx4 driving each input, and a chip's next block
# expects the kit's limit at its inputs too, so the whole design gets it.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# HOST PORTS (clk, west)
set core [at_mean_arrival clk]
set host_in [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_be[*] host_req_wdata[*] host_req_id[*] host_rsp_ready}]
set host_out [get_ports {host_req_ready host_rsp_valid host_rsp_id[*] host_rsp_rdata[*] host_rsp_write host_rsp_err}]
set_input_delay {*}$core -max 530 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 530 $host_out
set_output_delay {*}$core -min 0 $host_out

# The reset controller sits beside the host interface and meets the same budget.
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# MEMORY PORTS (clk, east)
set memory_in [get_ports {mem_req_ready mem_rsp_valid mem_rsp_id[*] mem_rsp_beat[*] mem_rsp_write_ack mem_rsp_err mem_rsp_rdata[*]}]
set memory_out [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_id[*] mem_req_beat[*] mem_req_wdata[*] mem_rsp_ready}]
set_input_delay {*}$core -max 640 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 640 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# POWER STATE (north)
# The regulator reads pwr_sw_en as a level, so it gets half a core period.
set_output_delay {*}$core -max [expr {$clk_period / 2}] [get_ports pwr_sw_en]
set_output_delay {*}$core -min 0 [get_ports pwr_sw_en]

# pwr_sw_good is asynchronous and enters a two-flop synchronizer. Its input delay of 0 only gives the
# timer a start point; the bound is one core period of wire, and the hold check that an asynchronous
# edge cannot meet is dropped. The start point is the clock's edge at the port, not the registers'
# mean arrival that the other budgets count from: an edge without a clock has no latency, and with
# the mean arrival added the bound left the wire 188 ps too little at SS (run top_route_10).
set_input_delay -clock clk 0 [get_ports pwr_sw_good]
set_max_delay -ignore_clock_latency 1176 -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]

# TEST PORTS (south)
# Chains 0 to 35 shift on clk and chain 36 on hclk, so each scan port is timed against its chain's clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max [expr {$clk_period / 2}] $test_in
set_input_delay {*}$core -min 0 $test_in

# Sign-off holds scan_en and test_mode constant in every mode. The flow times scan_en only so that it
# gets a buffer tree, and gives it the whole cycle, since it changes only between shift cycles. Its
# paths into the hclk registers would fall under the crossing bound below and leave the repair
# working on a tree that cannot be shorter (run top_cts_3), so the flow drops them.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}
set_output_delay {*}$core -max [expr {$clk_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# AHB PORTS (hclk, north)
set fabric [at_mean_arrival hclk]
set ahb_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan chain 36
set_input_delay {*}$fabric -max [expr {$hclk_period / 2}] [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max [expr {$hclk_period / 2}] [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]

# SCAN DATA OUTSIDE SHIFT
# Scan data moves only while scan_en is 1, at the 10 ns shift period, so outside shift mode a scan
# port's setup path carries no data. The flow's own mode, which leaves scan_en free, gets the same
# exceptions so that repair works on functional paths. Hold checks stay in every mode.
if {$mode ne "shift"} {
  # scan_in reaches only SI pins, here and in the slices, which scan_en at 0 leaves unselected
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # scan_out is strobed only in shift mode
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Between them run only the AHB four-phase handshake (request and
# acknowledge into two-flop synchronizers, address, data and read data held stable while a phase is
# open) and the handshake's link and its echo, also into two-flop synchronizers. Bound each way to
# one core period so that held data settles before its synchronized request, and drop the hold
# checks, which no asynchronous edge can meet.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
