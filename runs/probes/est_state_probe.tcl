# PROBE: WHICH EDIT ORDERS AT THE GLOBAL ROUTE LEAVE THE ESTIMATOR USABLE (EST-0104)
#
# Runs in the slice flow's environment on the clock tree's database, not as a flow stage:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/rmc_slice/config.mk WORK_HOME=$PWD/build/rmc_slice \
#     DONT_USE_CELLS="..." run RUN_SCRIPT=$PWD/runs/probes/est_state_probe.tcl EST_MODE=v4
# A new global route and its estimates, then one of these (clkbuf_leaf_225_clk_regs to BUFx16f):
#   replace  inside the incremental global route, replace_cell, legalise, estimate, repair_design
#   swap     the same with odb swapMaster
#   v1       swapMaster, then repair_design at once
#   v2       swapMaster inside the incremental route, estimate, repair_timing -setup
#   v3       no sizing: incremental route, estimate, repair_design
#   v4       swapMaster, estimate_parasitics -placement then -global_routing, repair_design
#   v5       as swap, with -placement then -global_routing estimates, repair_design, then
#            an incremental route and repair_timing -setup
# It prints EST PROBE <mode> PASSED when every command ran. Runs est_tests37: replace, swap, v1 and v2
# stopped with EST-0104 (inconsistent parasitics state); v3, v4 and v5 ran.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set mode $::env(EST_MODE)
set leaf [[ord::get_db_block] findInst clkbuf_leaf_225_clk_regs]
set bigger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
switch $mode {
  replace - swap {
    global_route -start_incremental
    if {$mode eq "replace"} {
      replace_cell clkbuf_leaf_225_clk_regs BUFx16f_ASAP7_75t_L
    } else {
      $leaf swapMaster $bigger
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -verbose
  }
  v1 {
    $leaf swapMaster $bigger
    repair_design -slew_margin 20 -verbose
  }
  v2 {
    global_route -start_incremental
    $leaf swapMaster $bigger
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -verbose
  }
  v3 {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -verbose
  }
  v4 {
    $leaf swapMaster $bigger
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -verbose
  }
  v5 {
    global_route -start_incremental
    $leaf swapMaster $bigger
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -verbose
  }
  default {
    error "est_state_probe: EST_MODE is replace, swap or v1 to v5, not $mode"
  }
}
puts "EST PROBE $mode PASSED"
