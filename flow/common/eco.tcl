# ECO ON THE ROUTED DATABASE
#
# Runs in the flow's environment (make run RUN_SCRIPT=...) on the routed database ECO_IN (default
# 5_route.odb) and writes ECO_OUT (default 5_route.odb, after a copy of the input is kept as
# 5_route_pre_eco.odb). Timing is read with parasitics from a new global route, or with a sign-off
# run's extracted parasitics (ECO_SPEF_DIR). Slew and
# capacitance are repaired with a margin, then setup and hold with the flow's margins; new and
# changed cells are legalised (fillers out and back), the nets on every touched cell lose their
# wires, and the router routes them again from incremental global routes. Each step reports what it
# changed; a router that stops leaves no output database.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route.odb"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_route.odb"}]
load_design $eco_in 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[info exists ::env(ECO_SET_RC_TCL)] && $::env(ECO_SET_RC_TCL) ne ""} {
  source $::env(ECO_SET_RC_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

# The cells as routed: master and place of each.
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
# Filler cells leave no room for repair buffers: they go, and come back once the cells are legal.
remove_fillers
set before [eco_cells $block]

# ECO_DESIGN_TCL: the design's own edits ahead of the global route and the repairs (one or more
# files, sourced in order). They may name nets whose wires they took off, to be routed again, in
# ::eco_nets, and nets that the repairs must leave alone in ::eco_keep_nets. The global route below
# routes every net without wires, so new cells' nets and those taken off here get guides there.
set ::eco_nets {}
set ::eco_keep_nets {}
# ECO_UNROUTE_NETS: routed nets that lose their wires here and are routed again with the touched
# nets, so that the global route below gives them guides (the nets of pins that an earlier attempt's
# router found without an access point; see DRT-1231 below).
if {[info exists ::env(ECO_UNROUTE_NETS)]} {
  foreach name $::env(ECO_UNROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::eco_nets $name
  }
  utl::info FLW 247 "ECO: [llength $::env(ECO_UNROUTE_NETS)] nets to route again from the start: $::env(ECO_UNROUTE_NETS)"
}
if {[info exists ::env(ECO_DESIGN_TCL)]} {
  foreach file $::env(ECO_DESIGN_TCL) {
    source $file
  }
}

# Global routes for this session's parasitics (the guides can't give them); the routed nets keep
# their wires. ECO_ESTIMATE=placement estimates the nets from their placement instead (with
# ECO_SPEF_DIR, only the nets that the ECO makes or changes keep such estimates): on rmc_top_close the
# repair stopped on a routed net that it read from the global routes (RSZ-0074, a route that reached 1
# of its 2 pins), and with placement estimates the repair builds no tree from global routes.
set estimate [expr {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) ne "" ?
  $::env(ECO_ESTIMATE) : "global_routing"}]
if {$estimate ni {global_routing placement}} {
  error "ECO: ECO_ESTIMATE is global_routing or placement, not $estimate"
}
global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
global_route -start_incremental
estimate_parasitics -$estimate

# ECO_SPEF_DIR: a sign-off run's parasitics folder (SS.spef, FF.spef). Its extracted parasitics then
# replace the global-route estimates on every routed net, corner by corner; nets that the repair makes
# or changes are estimated from their global routes.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef [file join $::env(ECO_SPEF_DIR) $file]
    if {![file exists $spef]} {
      error "ECO: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
  }
  utl::info FLW 241 "ECO: extracted parasitics from $::env(ECO_SPEF_DIR)"
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ECO_TIMING_TCL: the design's own edits that need this session's timing (the extracted parasitics),
# ahead of the repairs (one or more files, sourced in order). Their new cells are placed and routed
# with the repairs' cells.
if {[info exists ::env(ECO_TIMING_TCL)] && [llength $::env(ECO_TIMING_TCL)] > 0} {
  foreach file $::env(ECO_TIMING_TCL) {
    source $file
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

foreach name $::eco_keep_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Slew and capacitance first, with a margin (ECO_SLEW_MARGIN, percent, default 20), since the routed
# wires load the nets more than the estimates that the earlier repairs saw.
set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
# ECO_REPAIR=0 leaves out the repairs, for a round that only routes what ECO_DESIGN_TCL changed.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair} {
  repair_design -slew_margin $margin -cap_margin $margin -verbose
}

# ECO_TNS_END_PERCENT bounds the share of failing setup endpoints that repair works on. Global-route
# parasitics read setup about 50 ps better than extraction on the slice (slice_route_5: -4 ps against
# -53 ps at sign-off), so setup is repaired to a margin (ECO_SETUP_MARGIN, ps, default 60).
if {[info exists ::env(ECO_TNS_END_PERCENT)]} {
  set ::env(TNS_END_PERCENT) $::env(ECO_TNS_END_PERCENT)
}
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 60}]
# ECO_MAX_PASSES bounds each repair's passes (the resizer's default of 10,000 made one sweep over the
# top's hold endpoints in top_cts_7).
set passes {}
if {[info exists ::env(ECO_MAX_PASSES)]} {
  set passes [list -max_passes $::env(ECO_MAX_PASSES)]
}
if {$repair} {
  repair_timing_helper -setup {*}$passes
  repair_timing_helper -hold {*}$passes
}
foreach name $::eco_keep_nets {
  [$block findNet $name] setDoNotTouch 0
}

# LEGALISATION
# Cells that the repairs left where and as they were stay LOCKED, so that only new and resized cells
# move. Unlocked, legalisation moved about 1,650 cells of the routed top around its 4,421 new hold
# buffers, and all their nets lost their wires too (top_eco_23); locked, it moved none.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that are new, changed master or moved, and the nets on their pins.
set after [eco_cells $block]
set touched {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend touched $name
  }
}
set nets [dict create]
foreach name $touched {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  dict set nets $name $net
}
set removed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 240 "ECO: [llength $touched] cells new, resized or moved; wires taken off $removed of [dict size $nets] nets on them."
filler_placement $::env(FILL_CELLS)

global_route -end_incremental
# With placement estimates a new estimate would replace the extracted parasitics of every net (in eco1
# on rmc_top_close it read hold -59.4 ps where the repair had left +5.0), so the session keeps them.
if {$estimate eq "global_routing"} {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ECO_ROUTE_TOUCHED=1: the nets that keep their wires lose their guides, so that the router has only
# the touched nets to route. The routed database carries a guide for every net, and with them the
# router laid the whole slice again (slice_eco_13a: 22,794 violations after its first pass, which took
# 70 min at 4 threads).
if {[info exists ::env(ECO_ROUTE_TOUCHED)] && $::env(ECO_ROUTE_TOUCHED)} {
  set cleared 0
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  utl::info FLW 246 "ECO: guides taken off $cleared routed nets that the ECO did not touch."
}

# ECO_HELD_ROUTE=1: the router runs in a session of its own (flow/common/eco_route.py), with every
# routed net that the ECO did not touch held as fixed metal. This session writes the database with the
# touched nets' global routes ([file rootname ECO_OUT]_placed.odb), the touched nets
# (eco_route_nets.txt) and the new, resized or moved cells (eco_route_cells.txt) among the reports.
set held_route [expr {[info exists ::env(ECO_HELD_ROUTE)] && $::env(ECO_HELD_ROUTE)}]
if {$held_route && [info exists ::env(ECO_ROUTE_TOUCHED)] && $::env(ECO_ROUTE_TOUCHED)} {
  error "ECO: ECO_HELD_ROUTE needs the kept nets' global routes, which ECO_ROUTE_TOUCHED takes off"
}
if {$held_route && !([info exists ::env(ECO_DRY)] && $::env(ECO_DRY))} {
  foreach {file names} [list eco_route_nets.txt [dict keys $nets] eco_route_cells.txt $touched] {
    set channel [open $::env(REPORTS_DIR)/$file w]
    foreach name $names {
      puts $channel $name
    }
    close $channel
  }
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $eco_out]_placed.odb
  utl::info FLW 254 "ECO: [dict size $nets] nets and [llength $touched] cells for the held-wire route; wrote [file rootname $eco_out]_placed.odb"
  exit
}

# ECO_DRY=1 stops here, before routing, and writes nothing.
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  exit
}

# The router takes the flow's own arguments (seed, via-in-pin layers, process node); its layers come
# from the database, as in the flow.
source [file join [file dirname [info script]] route_violations.tcl]
set route_args [router_args]
# The router can stop with DRT-1231 on a pin that its neighbours' kept wires leave without an access
# point, on a net that the ECO did not touch (top_eco_13, ten minutes into its first pass). That net
# then loses its wires too, gets a global route, and the router starts again, at most
# ECO_ROUTE_ATTEMPTS times (default 4). With ECO_ROUTE_TOUCHED=1 a router that stopped has left the
# untouched nets without wires (slice_eco_13c: 55,501 of 55,707 nets unrouted after the second
# attempt), so the session stops instead: the net goes into ECO_UNROUTE_FILE (default
# eco_unroute_nets.txt among the reports), for a new session that takes it in ECO_UNROUTE_NETS
# (flow/common/eco_attempts.sh).
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete -force $drc_report
for {set attempt 1} {[dict size $nets] > 0} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $drc_report -verbose 1 {*}$route_args {*}[expr {
      [info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
  } message]
  if {!$failed} {
    break
  }
  set log [file join $::env(LOG_DIR) [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ?
    $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}].log]
  set stopped [stopped_pin_net $block $message $log]
  if {$attempt >= $attempts || $stopped eq ""} {
    error "ECO: the router stopped: $message"
  }
  lassign $stopped net pin
  if {[info exists ::env(ECO_ROUTE_TOUCHED)] && $::env(ECO_ROUTE_TOUCHED)} {
    set file [expr {[info exists ::env(ECO_UNROUTE_FILE)] ? $::env(ECO_UNROUTE_FILE) :
      "$::env(REPORTS_DIR)/eco_unroute_nets.txt"}]
    set channel [open $file a]
    puts $channel [$net getName]
    close $channel
    error "ECO: no access point on $pin; its net [$net getName] is written to $file, to lose its wires from the start of a new session (ECO_UNROUTE_NETS)"
  }
  utl::warn FLW 245 "ECO: no access point on $pin; net [$net getName] is routed again (attempt $attempt)."
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # A pin connected again marks the net for the incremental global route.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
# The router's check names each net that it left without wires; the database then goes to a file of
# its own, for reading, and the stage fails.
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $eco_out]_unrouted.odb
  error "ECO: the design has unrouted nets (named above); the database is [file rootname $eco_out]_unrouted.odb"
}
# A route that ends at the router's pass limit leaves its violations in the report (2,618 in eco1 on
# rmc_top_close, written out as if clean): the database then goes to a file of its own, and the stage
# fails.
# With no touched net the router does not run (an edit of masters alone), and there is no report.
set violations 0
if {[dict size $nets] > 0} {
  set violations [route_violations $drc_report]
} else {
  utl::info FLW 248 "ECO: no net was touched, so the router did not run."
}
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/[file rootname $eco_out]_violations.odb
  error "ECO: the router left $violations violations ($drc_report); the database is [file rootname $eco_out]_violations.odb"
}
if {$eco_out eq $eco_in} {
  file copy -force $::env(RESULTS_DIR)/$eco_in $::env(RESULTS_DIR)/[file rootname $eco_in]_pre_eco.odb
}
orfs_write_db $::env(RESULTS_DIR)/$eco_out
