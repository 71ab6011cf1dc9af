set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE
# Sign-off holds scan_en by mode, while the flow leaves it free so that shift paths get hold repair.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func capture}} {
  set_case_analysis 0 [get_ports scan_en]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT ELECTRICAL
# The timing views leave the driving cell out, since write_timing_model would count it into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every boundary signal leaves a register on one side and enters one on the other, so a crossing is one
# register-to-register path of 1176 ps less 35 ps of uncertainty. The top's share is its clock-to-output,
# up to about 400 um of buffered spine wire (0.55 ps/um at SS) and, on slice outputs, the clamp and the
# setup of its holding register: about 360 ps. We give the top 60% of the period (706 ps) for the detours
# around the keep-out, which leaves the slice 435 ps from pin to register and from register to pin.
# The shift mode keeps the same 60% share of its 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.6 * $clk_period)}]

# Request from the spine
set request_in [get_ports {req_valid req_write req_flush req_line[*] req_sector[*] req_epoch[*] req_be[*] req_wdata[*] req_id[*]}]
set_input_delay {*}$outside -max $budget $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Response to the return FIFO
set response_out [get_ports {rsp_valid rsp_id[*] rsp_rdata[*] rsp_write rsp_err}]
set_output_delay {*}$outside -max $budget $response_out
set_output_delay {*}$outside -min 0 $response_out
set_input_delay {*}$outside -max $budget [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# Memory request to the egress FIFO
set memory_out [get_ports {mreq_valid mreq_write mreq_line[*] mreq_entry[*] mreq_beat[*] mreq_wdata[*]}]
set_output_delay {*}$outside -max $budget $memory_out
set_output_delay {*}$outside -min 0 $memory_out
set_input_delay {*}$outside -max $budget [get_ports mreq_credit]
set_input_delay {*}$outside -min 0 [get_ports mreq_credit]

# Memory response
set memory_in [get_ports {mrsp_valid mrsp_entry[*] mrsp_beat[*] mrsp_write_ack mrsp_err mrsp_rdata[*]}]
set_input_delay {*}$outside -max $budget $memory_in
set_input_delay {*}$outside -min 0 $memory_in

# Walker and state
set state_out [get_ports {flush_done flush_region[*] init_done idle}]
set_output_delay {*}$outside -max $budget $state_out
set_output_delay {*}$outside -min 0 $state_out

# Reset, from a register of the top's power sequencer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# Sign-off holds scan_en constant in every mode. The flow times it only so that it gets a buffer tree,
# and gives it the whole cycle, since it changes only between shift cycles of 10 ns.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
