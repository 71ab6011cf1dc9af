#!/bin/sh
# The held-wire route's own checks (flow/common/eco_route.py) on bad inputs, on the slice's routed
# database (build/rmc_slice/.../5_route.odb, which must exist): a touched net that still has wires, a
# touched cell that is not in the design, a held net whose wires change while it is held, and a stage
# whose router never ran (ECO_ROUTE_ROUNDS=0) while nets by a touched cell lost their wires. Each must
# fail with its own message. Then the sweep that follows it (flow/common/route_sweep.tcl) on a copy
# of that database in which one routed net has lost its wires: it must fail before routing. Last, the
# reading of a stopped router's pin (stopped_pin_net in flow/common/route_violations.tcl): a pin of
# the design must give its net, and a pin not in the design must fail.
set -u
cd "$(dirname "$0")/../.."
db=build/rmc_slice/results/asap7/rmc_slice/base/5_route.odb
work=build/cases/eco_route
mkdir -p "$work"
if [ ! -f "$db" ]; then
  echo "eco route cases: no routed slice at $db"
  exit 1
fi
cat > "$work/first_net.py" <<'PY'
import os
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
for net in design.getBlock().getNets():
    if not net.isSpecial() and net.getWire() is not None:
        print("NET", net.getName())
        print("CELL", net.getITerms()[0].getInst().getName())
        break
PY
DB=$db openroad -python -no_splash -exit "$work/first_net.py" > "$work/first_net.log" 2>&1
net=$(sed -n 's/^NET //p' "$work/first_net.log")
sed -n 's/^CELL //p' "$work/first_net.log" > "$work/first_cell.txt"
if [ -z "$net" ]; then
  echo "eco route cases: no routed net found in $db"
  exit 1
fi
: > "$work/none.txt"
echo "$net" > "$work/routed_net.txt"
echo "no_such_cell_here" > "$work/missing_cell.txt"
status=0
# run CASE NETS CELLS ROUNDS ROUTE_CASE EXPECTED_MESSAGE
run() {
  if ECO_ROUTE_THREADS=2 ECO_ROUTE_IN=$db ECO_ROUTE_OUT=$work/out.odb ECO_ROUTE_NETS=$2 ECO_ROUTE_CELLS=$3 \
      ECO_ROUTE_ROUNDS=$4 ECO_ROUTE_CASE=$5 REPORTS_DIR=$work \
      openroad -python -no_splash -exit flow/common/eco_route.py > "$work/$1.log" 2>&1; then
    echo "eco route cases: $1 passed"
    status=1
  elif ! grep -q "$6" "$work/$1.log"; then
    echo "eco route cases: $1 failed without '$6' (see $work/$1.log)"
    status=1
  fi
  if [ -f "$work/out.odb" ]; then
    echo "eco route cases: $1 wrote a database"
    status=1
    rm -f "$work/out.odb"
  fi
}
rm -f "$work/out.odb" "$work/5_eco_drc.rpt"
run touched_net_routed "$work/routed_net.txt" "$work/none.txt" 0 "" "still has wires"
run touched_cell_missing "$work/none.txt" "$work/missing_cell.txt" 0 "" "no cell no_such_cell_here"
run held_changed "$work/none.txt" "$work/first_cell.txt" 0 held_changed "held nets changed their wires"
run not_routed "$work/none.txt" "$work/first_cell.txt" 0 "" "the design has unrouted nets"
if ROUTE_SWEEP_IN=$db ROUTE_SWEEP_OUT=$work/out.odb ROUTE_SWEEP_CASE=unrouted REPORTS_DIR=$work \
    openroad -exit -no_splash -threads 2 flow/common/route_sweep.tcl > "$work/sweep_unrouted.log" 2>&1; then
  echo "eco route cases: sweep_unrouted passed"
  status=1
elif ! grep -q "nets have no wires before the pass" "$work/sweep_unrouted.log"; then
  echo "eco route cases: sweep_unrouted failed without 'nets have no wires before the pass' (see $work/sweep_unrouted.log)"
  status=1
fi
if [ -f "$work/out.odb" ]; then
  echo "eco route cases: sweep_unrouted wrote a database"
  status=1
  rm -f "$work/out.odb"
fi
cat > "$work/stopped_pin.tcl" <<'TCL'
source flow/common/route_violations.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set inst [[$block findInst $::env(CELL)] getName]
foreach iterm [[$block findInst $::env(CELL)] getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
    break
  }
}
set text "\[ERROR DRT-1231\] Pin $inst/[[$iterm getMTerm] getName] does not have access point"
set stopped [stopped_pin_net $block "DRT-1231" ""]
if {$stopped ne ""} { puts "STOPPED_EMPTY_WRONG $stopped" }
set stopped [stopped_pin_net $block $text ""]
if {[lindex $stopped 0] ne [$iterm getNet]} { puts "STOPPED_NET_WRONG $stopped" } else { puts "STOPPED_NET_RIGHT" }
if {[catch {stopped_pin_net $block "\[ERROR DRT-1231\] Pin no_such_cell_here/A does not have access point" ""} message]} {
  puts "STOPPED_MISSING_FAILED $message"
}
TCL
DB=$db CELL=$(cat "$work/first_cell.txt") openroad -exit -no_splash -threads 2 "$work/stopped_pin.tcl" > "$work/stopped_pin.log" 2>&1
if ! grep -q "STOPPED_NET_RIGHT" "$work/stopped_pin.log" || grep -q "WRONG" "$work/stopped_pin.log"; then
  echo "eco route cases: stopped_pin_net read the wrong net (see $work/stopped_pin.log)"
  status=1
fi
if ! grep -q "STOPPED_MISSING_FAILED.*not in the design" "$work/stopped_pin.log"; then
  echo "eco route cases: stopped_pin_net did not fail on a pin not in the design (see $work/stopped_pin.log)"
  status=1
fi
[ $status = 0 ] && echo "eco route cases: all six cases failed as expected, and the stopped pin's net was read"
exit $status
