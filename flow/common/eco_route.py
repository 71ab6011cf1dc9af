# ECO ROUTE WITH HELD WIRES
#
# openroad -python -exit flow/common/eco_route.py, after flow/common/eco.tcl with ECO_HELD_ROUTE=1.
#
# The detailed router has no incremental mode: on a routed database it works through the whole die
# and may lay the kept nets again (top_eco_r7: 76 min for its first pass over 433 touched nets, and
# M1 and M2 spacing markers that did not fall in its second). Here every routed net that the ECO did
# not touch is held: it becomes a special net for the router's session, with special wires that copy
# its own shapes, so that the router treats it as fixed metal and routes only the touched nets. A held
# net whose M1, V1, M2 or V2 shapes lie within ECO_ROUTE_BLOAT um (default 0.2) of a new, resized or
# moved cell is not held but routed again, since such a wire may leave the cell's pins without
# access, and so is a net on a port of the block. After the route, a held net named in a marker of the router's report is routed again in the
# next round (at most ECO_ROUTE_ROUNDS rounds, default 3). At the end each held net loses its special
# wires and is a signal net again, and its own wires are counted shape by shape against the count
# taken before the route: the stage fails on any difference. Its output is not the end of a route:
# the held session's router reported no marker where sign-off found about 150 end-of-line, corner and
# spacing markers between nets it laid and held ones (slice_eco_15d, rmc_slice_r15), so
# flow/common/route_sweep.tcl follows it with every net ordinary (flow/common/rules.mk, eco_held_route).
#
# Inputs (environment):
#   ECO_ROUTE_IN     database that eco.tcl wrote (touched nets without wires, with global routes)
#   ECO_ROUTE_OUT    database to write
#   ECO_ROUTE_NETS   file: the touched nets, one a line
#   ECO_ROUTE_CELLS  file: the new, resized or moved cells, one a line
#   REPORTS_DIR      where the router's reports go (5_eco_drc_roundN.rpt, one a round)
#   ECO_ROUTE_THREADS the router's threads (openroad -python takes no -threads)
#   ECO_ROUTE_ARGS, OR_SEED, OR_K, VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER: as in eco.tcl
#   ECO_ROUTE_CASE   held_changed: two held nets swap their wires while they are held, as a router
#                    that touched them might leave them (tests/cases/eco_route.sh, which also runs ECO_ROUTE_ROUNDS=0)
#   ECO_ROUTE_PORTS  route (default): nets on ports are routed again; keep: those away from the
#                    touched cells stay ordinary nets with their wires
#   ECO_ROUTE_UNROUTE 1: the nets in ECO_ROUTE_NETS may be routed; they lose their wires first
#   ECO_ROUTE_KEEP_MARKERS 1: markers left in the last round's report do not fail the stage; the
#                    database is written with them, for flow/common/route_sweep.tcl, which follows and
#                    fails on any marker that it leaves (the held session's router does not judge every
#                    rule against held wires, so its output is never the end of a route)
# The stage fails, and writes no ECO_ROUTE_OUT, on a missing input, an unrouted net, a changed held
# wire or, unless ECO_ROUTE_KEEP_MARKERS=1, a violation left in the router's report (the database then
# goes to *_violations.odb).

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def need(name):
    value = os.environ.get(name, "")
    if value == "":
        sys.exit(f"eco_route: {name} is not set")
    return value


def read_names(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_route: no file {path}")
    with open(path) as channel:
        return [line.strip() for line in channel if line.strip()]


def log(message):
    print(f"[INFO ECO] {message}", flush=True)


def wire_shapes(wire):
    """The wire's shapes, as the router reads them: ('box', layer, rect) or ('via', via, x, y, rect)."""
    shapes = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(item):
            shape = item.shape
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                if via is None:
                    sys.exit(f"eco_route: a via without a definition in net {wire.getNet().getName()}")
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y, rect))
            else:
                shapes.append(("box", shape.getTechLayer(), rect))
    return shapes


def shape_layers(shape):
    if shape[0] == "box":
        return {shape[1].getName()}
    via = shape[1]
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


class CellGrid:
    """The bloated outlines of the touched cells, bucketed on a coarse grid."""

    def __init__(self, boxes, step):
        self.step = step
        self.buckets = {}
        for box in boxes:
            for key in self.keys(box):
                self.buckets.setdefault(key, []).append(box)

    def keys(self, rect):
        x1, y1, x2, y2 = rect
        for i in range(x1 // self.step, x2 // self.step + 1):
            for j in range(y1 // self.step, y2 // self.step + 1):
                yield (i, j)

    def hits(self, rect):
        x1, y1, x2, y2 = rect
        for key in self.keys(rect):
            for bx1, by1, bx2, by2 in self.buckets.get(key, ()):
                if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
                    return True
        return False


def hold(net, shapes):
    """Make a routed net special for the router, with special wires that copy its shapes. Its global
    routes go (the router stops on a special net's guides, DRT-0218), and its pins leave it (the
    router's write-back of access points crashed on the pins of such nets, in dbITerm::setAccessPoint,
    in the first slice run); both are returned, to be put back."""
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
              for guide in net.getGuides()]
    net.clearGuides()
    iterms = list(net.getITerms())
    for iterm in iterms:
        iterm.disconnect()
    # The router's write-back takes the wires off every net it read, held ones too (slice_eco_15c lost
    # them all), so the wire leaves the net while it is held.
    wire = net.getWire()
    wire.detach()
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y, _ = shape
            odb.dbSBox_create(swire, via, x, y, "STRIPE")
            continue
        _, layer, (x1, y1, x2, y2) = shape
        # The router turns a special box into a centre line and a width; the width's side must be
        # even, so an odd one grows by a database unit (never shrinks).
        if x2 - x1 >= y2 - y1:
            direction = odb.dbSBox.HORIZONTAL
            if (y2 - y1) % 2:
                y2 += 1
        else:
            direction = odb.dbSBox.VERTICAL
            if (x2 - x1) % 2:
                x2 += 1
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "STRIPE", direction)
    net.setSpecial()
    return guides, iterms, wire


def release(net, kept):
    guides, iterms, wire = kept
    net.destroySWires()
    net.clearSpecial()
    for iterm in iterms:
        iterm.connect(net)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)
    for layer, via_layer, box, congested in guides:
        odb.dbGuide.create(net, layer, via_layer, box, congested)


def tcl(design, command):
    """A Tcl command's result; an error in it ends the stage (evalTclString itself raises none)."""
    result = design.evalTclString(f"if {{[catch {{{command}}} eco_message]}} {{set eco_message \"ERROR $eco_message\"}} "
                                  f"else {{set eco_message \"OK $eco_message\"}}")
    if not result.startswith("OK"):
        sys.exit(f"eco_route: {command.split()[0]} failed: {result}")
    return result[3:]


def marker_nets(report):
    """The nets that the router's report names in its markers, and the number of markers."""
    if not os.path.isfile(report):
        sys.exit(f"eco_route: the router wrote no report at {report}")
    nets = set()
    count = 0
    with open(report) as channel:
        for line in channel:
            if line.startswith("violation type:"):
                count += 1
            elif line.strip().startswith("srcs:"):
                for token in line.split()[1:]:
                    if token.startswith("net:"):
                        nets.add(token[4:])
    return nets, count


def find_net(block, name):
    """A net by its name as the netlist or a report writes it; the database keeps the escapes of a
    flattened name's brackets (g_data\\[1\\].u_data_ram.rdata\\[53\\])."""
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def release_all(block, held):
    """Every held net a signal net again; fails unless each has its pins and its own wires back."""
    changed = []
    for name, (before, kept) in held.items():
        net = block.findNet(name)
        release(net, kept)
        if net.getITermCount() != len(kept[1]):
            sys.exit(f"eco_route: held net {name} did not get its pins back")
        wire = net.getWire()
        after = len(wire_shapes(wire)) if wire is not None else 0
        if after != before:
            changed.append((name, before, after))
    if changed:
        sys.exit(f"eco_route: {len(changed)} held nets changed their wires, e.g. {changed[:5]}")
    log(f"{len(held)} held nets released with their wires unchanged")


def main():
    source = need("ECO_ROUTE_IN")
    target = need("ECO_ROUTE_OUT")
    touched_nets = set(read_names(need("ECO_ROUTE_NETS")))
    touched_cells = read_names(need("ECO_ROUTE_CELLS"))
    reports = need("REPORTS_DIR")
    bloat_um = float(os.environ.get("ECO_ROUTE_BLOAT", "0.2"))
    rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "3"))
    near_layers = set(os.environ.get("ECO_ROUTE_NEAR_LAYERS", "M1 M2").split())

    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    threads = int(need("ECO_ROUTE_THREADS"))
    tcl(design, f"set_thread_count {threads}")
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    bloat = int(round(bloat_um * dbu))

    boxes = []
    for name in touched_cells:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_route: no cell {name} in {source}")
        box = inst.getBBox()
        boxes.append((box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat))
    grid = CellGrid(boxes, 2 * dbu)
    found = {}
    for name in touched_nets:
        net = find_net(block, name)
        if net is None:
            sys.exit(f"eco_route: no net {name} in {source}")
        found[name] = net.getName()
    touched_nets = set(found.values())
    # ECO_ROUTE_UNROUTE=1: the touched nets are routed nets to lay again (the nets of sign-off's
    # markers on a routed database); they lose their wires here and keep their global routes.
    # A supply or special net in the list (a marker against the power grid) is not laid again.
    if os.environ.get("ECO_ROUTE_UNROUTE", "0") == "1":
        for name in sorted(touched_nets):
            net = block.findNet(name)
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                log(f"net {name} is a supply or special net and keeps its wires")
                touched_nets.discard(name)
                continue
            if not net.getGuides():
                sys.exit(f"eco_route: net {name} to lay again has no global route")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        log(f"{len(touched_nets)} routed nets lose their wires, to be laid again")

    if not touched_nets and not touched_cells:
        # An ECO of masters alone (eco_slice_master.tcl) leaves the router nothing to do, and nets on
        # ports need not be routed again.
        routed = tcl(design, "design_is_routed -verbose")
        if routed.strip() not in ("1", "true"):
            sys.exit(f"eco_route: the design has unrouted nets (design_is_routed: {routed!r})")
        design.writeDb(target)
        log(f"no net or cell touched; the router did not run; wrote {target}")
        return

    # Held nets, routed nets and the shape counts that the held nets must keep.
    started = time.time()
    held = {}
    near = []
    keep_ports = os.environ.get("ECO_ROUTE_PORTS", "route") == "keep"
    if os.environ.get("ECO_ROUTE_PORTS", "route") not in ("route", "keep"):
        sys.exit(f"eco_route: ECO_ROUTE_PORTS is route or keep, not {os.environ['ECO_ROUTE_PORTS']}")
    kept_ports = []
    unrouted = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        wire = net.getWire()
        if name in touched_nets:
            if wire is not None:
                sys.exit(f"eco_route: touched net {name} still has wires")
            if net.getITermCount() + net.getBTermCount() > 1 and not net.getGuides():
                sys.exit(f"eco_route: touched net {name} has no global route")
            continue
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        shapes = wire_shapes(wire)
        is_near = any(shape_layers(shape) & near_layers and grid.hits(shape[-1]) for shape in shapes)
        # A net on a port is not held: the router crashed on a port whose net had left it
        # (TopLayerBTermHandler, in the second slice run), and a port left on a special net is untried.
        # It is routed again, or with ECO_ROUTE_PORTS=keep it stays an ordinary net with its wires,
        # which the router lays again only where its markers name it.
        if net.getBTermCount() > 0 and not is_near and keep_ports:
            kept_ports.append(name)
            continue
        if net.getBTermCount() > 0 or is_near:
            if not net.getGuides():
                sys.exit(f"eco_route: net {name} is to be routed again but has no global route")
            odb.dbWire_destroy(wire)
            near.append(name)
            continue
        held[name] = (len(shapes), hold(net, shapes))
    if unrouted:
        sys.exit(f"eco_route: {len(unrouted)} nets without wires that the ECO did not touch, e.g. {unrouted[:5]}")
    log(f"{len(touched_nets)} touched nets; {len(near)} nets on ports or by {len(touched_cells)} touched cells routed again; "
        f"{len(kept_ports)} nets on ports kept as routed; {len(held)} nets held ({time.time() - started:.0f} s)")

    args = []
    for variable, flag in (("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                           ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                           ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
        if os.environ.get(variable, "") != "":
            args += [flag, os.environ[variable]]
    args += os.environ.get("ECO_ROUTE_ARGS", "").split()
    count = None
    report = None
    if os.environ.get("ECO_ROUTE_CASE", "") == "held_changed":
        # Two held nets of different shape counts swap their kept wires.
        names = sorted(held)
        first = names[0]
        second = next(name for name in names if held[name][0] != held[first][0])
        (count1, (guides1, iterms1, wire1)), (count2, (guides2, iterms2, wire2)) = held[first], held[second]
        held[first] = (count1, (guides1, iterms1, wire2))
        held[second] = (count2, (guides2, iterms2, wire1))
        log(f"case held_changed: held nets {first} and {second} swap their wires")
    elif os.environ.get("ECO_ROUTE_CASE", "") != "":
        sys.exit(f"eco_route: no case {os.environ['ECO_ROUTE_CASE']}")
    if not touched_nets and not near:
        log("no net to route; the router does not run")
        count = 0
        rounds = 0
    for attempt in range(1, rounds + 1):
        # Each round keeps its own report (top_eco_r8d's first round ended on 4 markers that the next
        # round's start erased).
        report = os.path.join(reports, f"5_eco_drc_round{attempt}.rpt")
        if os.path.exists(report):
            os.remove(report)
        started = time.time()
        tcl(design, f"detailed_route -output_drc {report} -verbose 1 {' '.join(args)}")
        nets, count = marker_nets(report)
        freed = sorted(nets & held.keys())
        log(f"round {attempt}: {count} violations, {len(freed)} held nets among their sources "
            f"({time.time() - started:.0f} s)")
        if count == 0 or not freed or attempt == rounds:
            break
        for name in freed:
            net = block.findNet(name)
            release(net, held.pop(name)[1])
            odb.dbWire_destroy(net.getWire())
        log(f"round {attempt + 1} routes again: {' '.join(freed[:20])}{' ...' if len(freed) > 20 else ''}")

    # The held nets are signal nets again, with their own wires unchanged.
    release_all(block, held)

    routed = tcl(design, "design_is_routed -verbose")
    if routed.strip() not in ("1", "true"):
        design.writeDb(os.path.splitext(target)[0] + "_unrouted.odb")
        sys.exit(f"eco_route: the design has unrouted nets (design_is_routed: {routed!r})")
    tcl(design, f"check_antennas -report_file {os.path.join(reports, 'eco_antennas.log')}")
    if count is None:
        sys.exit("eco_route: the router did not run, so there is no report to judge")
    if count > 0 and os.environ.get("ECO_ROUTE_KEEP_MARKERS", "0") == "1":
        log(f"the router left {count} violations ({report}); they go to the sweep with the database")
    elif count > 0:
        design.writeDb(os.path.splitext(target)[0] + "_violations.odb")
        sys.exit(f"eco_route: the router left {count} violations ({report})")
    design.writeDb(target)
    log(f"wrote {target}")


main()
