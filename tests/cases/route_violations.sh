#!/bin/sh
# The ECO's check of the router's report (flow/common/route_violations.tcl) on three inputs: a report
# with two violations must fail, an empty report (the router's output when clean) must pass, and a
# missing report must fail. Then the list of nets for a route that lays them again
# (flow/common/marker_nets.py): a sign-off routing list and a router's report must give their nets,
# and a line that does not read as a marker, an empty list and a missing file must fail.
set -u
cd "$(dirname "$0")/../.."
work=build/cases/route_violations
mkdir -p "$work"
check=flow/common/route_violations.tcl
printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (0, 0) - (1, 1) on Layer M2\nviolation type: Metal Spacing\n\tsrcs: net:c net:VSS\n\tbbox = (2, 2) - (3, 3) on Layer M1\n' > "$work/two.rpt"
: > "$work/empty.rpt"
rm -f "$work/missing.rpt"
status=0
if tclsh "$check" "$work/two.rpt"; then echo "route violations: two violations were not caught"; status=1; fi
if ! tclsh "$check" "$work/empty.rpt"; then echo "route violations: an empty report failed"; status=1; fi
if tclsh "$check" "$work/missing.rpt" 2>/dev/null; then echo "route violations: a missing report passed"; status=1; fi
nets=flow/common/marker_nets.py
printf 'Corner Spacing/M2: _001_ and net7 at 54.927 162.171 um\nMetal Spacing/M4: net7 and req_wdata[88] at 29.023 24.156 um\n' > "$work/signoff.txt"
printf 'Corner Spacing/M2: _001_ and net7 at 54.927 162.171 um\nCorner Spacing/M2 _002_ net8\n' > "$work/garbled.txt"
if [ "$(python3 "$nets" "$work/signoff.txt" 2>/dev/null | tr '\n' ' ')" != "_001_ net7 req_wdata[88] " ]; then
  echo "marker nets: the sign-off list did not give _001_ net7 req_wdata[88]"; status=1
fi
if [ "$(python3 "$nets" "$work/two.rpt" 2>/dev/null | tr '\n' ' ')" != "VSS a b c " ]; then
  echo "marker nets: the router's report did not give VSS a b c"; status=1
fi
if python3 "$nets" "$work/garbled.txt" > /dev/null 2>&1; then echo "marker nets: a garbled line passed"; status=1; fi
if python3 "$nets" "$work/empty.rpt" > /dev/null 2>&1; then echo "marker nets: an empty list passed"; status=1; fi
if python3 "$nets" "$work/missing.rpt" > /dev/null 2>&1; then echo "marker nets: a missing file passed"; status=1; fi
[ $status = 0 ] && echo "route violations: all eight cases as expected"
exit $status
