"""The nets named in routing markers, one a line, for a route that lays them again
(flow/common/eco_route.py with ECO_ROUTE_UNROUTE=1).

python3 flow/common/marker_nets.py REPORT... > NETS

Each REPORT is either a sign-off run's routing list (routing/violations.txt: "RULE/LAYER: NET and
NET at X Y um", one marker a line) or a detailed router's report (detailed_route -output_drc:
"violation type:" and "srcs: net:NET ..." lines). A line of a sign-off list that does not read as a
marker, a report that does not exist, or a set of reports that names no net fails: an empty list is
never taken for a clean route.
"""

import re
import sys

SIGNOFF_LINE = re.compile(r"^(?P<rule>[^:]+)/(?P<layer>\w+): (?P<first>\S+) and (?P<second>\S+) at [-\d.]+ [-\d.]+ um$")


def nets_of(path):
    nets = set()
    markers = 0
    with open(path) as channel:
        lines = [line.rstrip("\n") for line in channel]
    if any(line.startswith("violation type:") for line in lines):
        for line in lines:
            if line.startswith("violation type:"):
                markers += 1
            elif line.strip().startswith("srcs:"):
                nets.update(token[4:] for token in line.split()[1:] if token.startswith("net:"))
        return nets, markers
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = SIGNOFF_LINE.match(line.strip())
        if match is None:
            sys.exit(f"marker_nets: {path} line {number} is not a marker: {line!r}")
        markers += 1
        nets.update((match["first"], match["second"]))
    return nets, markers


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: marker_nets.py REPORT...")
    nets = set()
    markers = 0
    for path in sys.argv[1:]:
        try:
            found, count = nets_of(path)
        except OSError as error:
            sys.exit(f"marker_nets: {error}")
        nets |= found
        markers += count
    if not nets:
        sys.exit(f"marker_nets: no net in {markers} markers of {' '.join(sys.argv[1:])}")
    for name in sorted(nets):
        print(name)
    print(f"marker_nets: {len(nets)} nets in {markers} markers", file=sys.stderr)


main()
