# HOLD REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree stage repairs hold with placement parasitics. On top_route_23's global route, the worst
# hold path of its sign-off (g_egress[3]...head_mark[2], -68.8 ps at FF in rmc_top_route23) already
# read -62.2 ps at the fast corner with global-route parasitics, against -5.1 ps with placement
# parasitics (run diag_grt23): the clock net into its leaf buffer, 131 um long and detoured round the
# sensor keep-out, is much slower routed than estimated. Setup repair stays off here (the flow's
# SKIP_INCREMENTAL_REPAIR, run top_route_7); hold is repaired to the flow's margin, bounded by
# GRT_HOLD_MAX_PASSES passes, the new buffers are legalised and their nets routed globally again,
# then the guides are written again for the detailed router.
global_route -start_incremental
estimate_parasitics -global_routing

# CLOCK EDITS, SLEW AND SETUP ON GLOBAL-ROUTE PARASITICS
# The edits of the built tree that the ECO made on the routed top (GRT_CLOCK_EDIT_TCL) are made here,
# so that the router lays their nets with all the others: the ECO's detailed route of eco1 redid every
# net and left 2,618 violations. They and the setup repair time the func mode, as sign-off does, with
# the port budgets counted from the mean clock arrival on these parasitics. Setup is repaired to
# GRT_SETUP_MARGIN ps in at most GRT_SETUP_MAX_PASSES passes, and the port buffers stay, as in the
# ECO. Hold is then repaired in the flow's own mode.
proc grt_constraints {mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  source $::env(FLOW_SDC)
  unset ::env(SIGNOFF_MODE)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  estimate_parasitics -global_routing
}

set grt_setup_passes [expr {[info exists ::env(GRT_SETUP_MAX_PASSES)] ? $::env(GRT_SETUP_MAX_PASSES) : 0}]
set grt_clock_edit [expr {[info exists ::env(GRT_CLOCK_EDIT_TCL)] ? $::env(GRT_CLOCK_EDIT_TCL) : ""}]
if {$grt_clock_edit ne "" || $grt_setup_passes > 0} {
  grt_constraints func
  puts "Setup before the edits on global-route parasitics (func):"
  report_worst_slack -max -digits 4
  report_tns -digits 4
  if {$grt_clock_edit ne ""} {
    set ::env(ECO_CLOCK_ESTIMATE) global_routing
    source $grt_clock_edit
    # The edits are made partly through odb, after which the global route's estimate needs the
    # placement estimate first (EST-0104; eco_clock.tcl).
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  if {[info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN)} {
    repair_design_helper
  }
  if {$grt_setup_passes > 0} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_passes $grt_setup_passes \
      -skip_buffer_removal -verbose
  }
  puts "Setup after the edits and repair on global-route parasitics (func):"
  report_worst_slack -max -digits 4
  report_tns -digits 4
  grt_constraints flow
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
}

puts "Hold before repair on global-route parasitics:"
report_worst_slack -min -digits 4
report_tns -min -digits 4
repair_timing_helper -hold -max_passes $::env(GRT_HOLD_MAX_PASSES)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
puts "After hold repair on global-route parasitics:"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
check_antennas -report_file $::env(REPORTS_DIR)/grt_hold_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
