#!/bin/sh
# The ECO's check of the router's report (flow/common/route_violations.tcl) on three inputs: a report
# with two violations must fail, an empty report (the router's output when clean) must pass, and a
# missing report must fail.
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
[ $status = 0 ] && echo "route violations: all three cases as expected"
exit $status
