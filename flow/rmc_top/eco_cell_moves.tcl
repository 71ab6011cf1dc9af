# ECO DESIGN EDIT OF THE TOP: CELLS MOVED OFF A RAIL END
#
# Sourced by flow/common/eco.tcl (ECO_DESIGN_TCL). The static drop on VSS peaks where a row ends
# against a slice and the M1 rail has no via to the grid between the last strap and the row's end.
# On top_route_r6 two clock buffers sat at that end of the rows at y = 244.08 um, x = 368 um:
# slice_clock_east (the slices' tree, BUFx12) and clkbuf_1_1_1_clk (the register tree, BUFx8).
# The rail's drop rose from 3.8 mV at x = 358 um to 14.1 mV under them, 2.01% against the limit of 2%
# (run rmc_top_r6, check ir). Both buffers sit between their loads on one row, so a move along the
# row leaves their nets' length nearly as it was.
#
# ECO_CELL_MOVES lists triples of an instance and a new place (um, lower left). Each cell is placed
# there and left unlocked, so that the ECO's legalisation puts it on the nearest free sites; its nets
# lose their wires and are routed again with the ECO's other nets. Each move is reported.

set moves [expr {[info exists ::env(ECO_CELL_MOVES)] ? $::env(ECO_CELL_MOVES) : ""}]
if {[llength $moves] == 0 || [llength $moves] % 3} {
  error "ECO cell moves: ECO_CELL_MOVES needs triples of an instance, x and y (um), not '$moves'"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} $moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO cell moves: no instance $name"
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    error "ECO cell moves: $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  utl::info FLW 267 [format "ECO cell moves: %s from (%.3f, %.3f) to (%.3f, %.3f) um, before legalisation" \
    $name [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $x $y]
}
