#!/bin/sh
# The held-wire route's own checks (flow/common/eco_route.py) on bad inputs, on the slice's routed
# database (build/rmc_slice/.../5_route.odb, which must exist): a touched net that still has wires, a
# touched cell that is not in the design, a held net whose wires change while it is held, and a stage
# whose router never ran (ECO_ROUTE_ROUNDS=0) while nets by a touched cell lost their wires. Each must
# fail with its own message.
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
[ $status = 0 ] && echo "eco route cases: all four cases failed as expected"
exit $status
