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
