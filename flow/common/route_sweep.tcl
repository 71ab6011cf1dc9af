# LAST ROUTER PASS OVER A ROUTED DATABASE, EVERY NET ORDINARY
#
# openroad -exit -threads N flow/common/route_sweep.tcl, after flow/common/eco_route.py.
#
# In the held-wire route the kept nets are special wires, and its router left end-of-line, corner
# and metal spacing markers where a net it laid meets a held one, markers that it did not report
# (slice_eco_15d: 0 in its report, 160 routing-rule markers and 12 DRC markers in sign-off,
# rmc_slice_r15). Here the same database, with every net a signal net with its own wires and global
# route, goes through the detailed router once more: on a database whose nets have wires its first
# pass lays only nets without them, and later passes rip up and lay again the nets of its markers.
# The stage fails, and writes no ROUTE_SWEEP_OUT, on a missing input, an unrouted net before or after,
# a router that stops, or a marker left in its report.
#
# Measured on slice_eco_15d (slice_sweep16, 6 threads): the first pass took 52 min and 22 GB and
# ended with 1,234 markers (307 of them M1 spacing), where sign-off's routing check of the same
# database found 160; the second pass was at 30% after 19 min when the kernel stopped the process for
# memory (a rule-check session of 23 GB ran beside it). So the pass is slower than a held route of
# the markers' nets (flow/common/rules.mk, reroute_markers) and sees markers that sign-off does not;
# it is off unless ECO_ROUTE_SWEEP=1.
#
# The router can stop with DRT-1231 on a pin whose net keeps wires that reach it away from every
# access point it now finds (slice_eco_15d's sweep, 12 min into its first pass, on the scan enable of
# a register beside no changed cell). The session then writes that net into ECO_UNROUTE_FILE and
# fails; flow/common/eco_attempts.sh starts a new one, in which every net named in ECO_UNROUTE_NETS
# loses its wires before the pass and is routed again from its global route.
#
# Inputs (environment):
#   ROUTE_SWEEP_IN   routed database (eco_route.py's output)
#   ROUTE_SWEEP_OUT  database to write
#   REPORTS_DIR      where the router's report (5_sweep_drc.rpt) and the antenna report go
#   ROUTE_SWEEP_ARGS, OR_SEED, OR_K, VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER, dbProcessNode: as
#                    in eco.tcl
#   ROUTE_SWEEP_LOG  this session's log, where the router names the pin it stopped on
#   ECO_UNROUTE_NETS, ECO_UNROUTE_FILE: as in eco.tcl, from flow/common/eco_attempts.sh
#   ROUTE_SWEEP_CASE unrouted: one routed net loses its wires before the pass (tests/cases/eco_route.sh)

source [file join [file dirname [info script]] route_violations.tcl]

foreach name {ROUTE_SWEEP_IN ROUTE_SWEEP_OUT REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "route sweep: $name is not set"
  }
}
if {![file readable $::env(ROUTE_SWEEP_IN)]} {
  error "route sweep: no database at $::env(ROUTE_SWEEP_IN)"
}
read_db $::env(ROUTE_SWEEP_IN)
set block [ord::get_db_block]

if {[info exists ::env(ROUTE_SWEEP_CASE)] && $::env(ROUTE_SWEEP_CASE) ne ""} {
  if {$::env(ROUTE_SWEEP_CASE) ne "unrouted"} {
    error "route sweep: no case $::env(ROUTE_SWEEP_CASE)"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getITermCount] > 1} {
      odb::dbWire_destroy [$net getWire]
      utl::warn FLW 270 "route sweep: case unrouted: [$net getName] loses its wires"
      break
    }
  }
}

# Nets of pins that an earlier session's router stopped on: routed again from their global routes.
set unroute {}
if {[info exists ::env(ECO_UNROUTE_NETS)]} {
  foreach name $::env(ECO_UNROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route sweep: no net $name to route again"
    }
    if {[llength [$net getGuides]] == 0} {
      error "route sweep: net $name is to be routed again but has no global route"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unroute $name
  }
  utl::info FLW 273 "route sweep: [llength $unroute] nets routed again from their global routes: $unroute"
}

# Every other signal net with two or more pins has its wires before the pass: the pass is not a router for
# nets that an ECO left without them.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
      && [$net getName] ni $unroute} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "route sweep: [llength $unrouted] nets have no wires before the pass, e.g. [lrange $unrouted 0 4]"
}

set route_args [router_args]
if {[info exists ::env(ROUTE_SWEEP_ARGS)]} {
  lappend route_args {*}$::env(ROUTE_SWEEP_ARGS)
}

set report $::env(REPORTS_DIR)/5_sweep_drc.rpt
file delete -force $report
set started [clock seconds]
if {[catch {detailed_route -output_drc $report -verbose 1 {*}$route_args} message]} {
  set stopped [stopped_pin_net $block $message \
    [expr {[info exists ::env(ROUTE_SWEEP_LOG)] ? $::env(ROUTE_SWEEP_LOG) : ""}]]
  if {$stopped eq "" || ![info exists ::env(ECO_UNROUTE_FILE)]} {
    error "route sweep: the router stopped: $message"
  }
  lassign $stopped net pin
  if {[$net getName] in $unroute} {
    error "route sweep: the router stopped on $pin again, after its net lost its wires: $message"
  }
  set channel [open $::env(ECO_UNROUTE_FILE) a]
  puts $channel [$net getName]
  close $channel
  error "route sweep: no access point on $pin; its net [$net getName] is written to $::env(ECO_UNROUTE_FILE), to lose its wires in a new session"
}
set count [route_violations $report]
utl::info FLW 271 "route sweep: $count violations after the pass ([expr {[clock seconds] - $started}] s)"

set root [file rootname $::env(ROUTE_SWEEP_OUT)]
if {![design_is_routed -verbose]} {
  write_db ${root}_unrouted.odb
  error "route sweep: the design has unrouted nets (named above); the database is ${root}_unrouted.odb"
}
check_antennas -report_file $::env(REPORTS_DIR)/sweep_antennas.log
if {$count > 0} {
  write_db ${root}_violations.odb
  error "route sweep: the router left $count violations ($report); the database is ${root}_violations.odb"
}
write_db $::env(ROUTE_SWEEP_OUT)
utl::info FLW 272 "route sweep: wrote $::env(ROUTE_SWEEP_OUT)"
