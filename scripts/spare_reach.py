#!/usr/bin/env python3
"""Spare cell check and reach on a routed layout."""

import argparse
import re
import sys

import numpy

from layout_files import lef_paths, read_settings

GRID_UM = 0.5
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReachError(Exception):
    pass


def lef_pins(paths, wanted):
    """Size, signal inputs and outputs of the wanted masters: {name: (width, height, {pin: use}, [output])}."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1] if words[1] in wanted else None
                pin = None
                if name:
                    masters[name] = [0.0, 0.0, {}, {}]
            elif not name:
                continue
            elif words[0] == "SIZE":
                masters[name][0:2] = [float(words[1]), float(words[3])]
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                masters[name][3][pin] = words[1]
            elif pin and words[0] == "USE":
                masters[name][2][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = set(wanted) - set(masters)
    if missing:
        raise ReachError("no LEF macro for %s" % ", ".join(sorted(missing)))
    return {name: (width, height, {pin: uses.get(pin, "SIGNAL") for pin, direction in directions.items()
                                   if direction == "INPUT" and uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")},
                   sorted(pin for pin, direction in directions.items() if direction == "OUTPUT"))
            for name, (width, height, uses, directions) in masters.items()}


def read_def(path, macro_master):
    """Rows, banks, spare components and the nets on spare pins."""
    units = None
    rows = []
    banks = []
    spares = {}
    pins = {}
    drivers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReachError("cannot read %s: %s" % (path, error))
    with handle:
        section = None
        statement = ""
        net = None
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if section == "components":
                if words[0] == "END":
                    section = None
                    continue
                statement = (statement + " " + stripped).strip()
                if not statement.endswith(";"):
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise ReachError("%s:%d: unplaced or unparsed component: %s" % (path, number, statement[:100]))
                name, master, x, y, orient = match.groups()
                statement = ""
                if master == macro_master:
                    banks.append((int(x), int(y), master, orient))
                elif name.startswith("spare_"):
                    spares[name] = (master, int(x), int(y))
            elif section == "nets":
                if words[0] == "END":
                    break
                if stripped.startswith("- "):
                    net = words[1]
                    stripped = stripped[2 + len(net) + 1:]
                elif not stripped.startswith("("):
                    net = None
                if net is None:
                    continue
                for instance, pin in NET_PIN.findall(stripped.split("+")[0]):
                    if instance.startswith("spare_"):
                        pins[(instance, pin)] = net
                        if TIE.match(instance):
                            drivers[net] = instance
                    else:
                        drivers.setdefault(net, None)
                if "+" in stripped or stripped.endswith(";"):
                    net = None
    if units is None or not rows:
        raise ReachError("%s: no UNITS or ROW statements" % path)
    if section != "nets":
        raise ReachError("%s: no NETS section" % path)
    return units, rows, banks, spares, pins, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--channel-reach-um", type=float, required=True)
    parser.add_argument("--patch-islands", type=int, required=True)
    parser.add_argument("--patch-um", type=float, required=True)
    args = parser.parse_args()

    settings = read_settings()
    words = settings["spare_mix"].split()
    mix = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    tie_masters = {settings["spare_tie"], settings["spare_tie"].replace("TIELO", "TIEHI")}
    planned_islands = int(settings["spare_islands"])
    macro_master = settings["macro_master"]
    lefs = lef_pins(lef_paths(settings), {master for _, master, _ in mix} | tie_masters | {macro_master})

    print("spare-reach: reading %s" % args.def_path, flush=True)
    units, rows, banks, spares, pins, drivers = read_def(args.def_path, macro_master)
    faults = []

    # Check every island against the plan
    islands = {}
    for name, (master, x, y) in spares.items():
        match = SPARE.match(name) or TIE.match(name)
        if not match:
            faults.append("%s is no spare name of the plan" % name)
            continue
        islands.setdefault(int(match.group(1)), {})[name] = (master, x, y)
    if len(islands) != planned_islands:
        faults.append("%d islands found, the plan has %d" % (len(islands), planned_islands))
    counts = {kind: 0 for kind, _, _ in mix}
    placed = {kind: [] for kind, _, _ in mix}
    positions = {kind: [] for kind, _, _ in mix}
    used = []
    centres = []
    for island, members in sorted(islands.items()):
        tie_name = "spare_%d_tie" % island
        tie_net = "spare_%d_low" % island
        if tie_name not in members:
            faults.append("island %d has no tie cell" % island)
        elif members[tie_name][0] not in tie_masters:
            faults.append("%s is a %s" % (tie_name, members[tie_name][0]))
        boxes = []
        whole = True
        for kind, master, count in mix:
            for n in range(count):
                name = "spare_%d_%s_%d" % (island, kind, n)
                if name not in members:
                    faults.append("%s is missing" % name)
                    continue
                found, x, y = members[name]
                if found != master:
                    faults.append("%s is a %s, the plan has %s" % (name, found, master))
                    continue

                # Tell a used spare by its pins: an input off the tie net or a wired output
                width, height, inputs, outputs = lefs[master]
                changes = []
                for pin, use in inputs.items():
                    net = pins.get((name, pin))
                    if net is None:
                        faults.append("%s/%s is open" % (name, pin))
                        changes.append("%s open" % pin)
                    elif use == "CLOCK":
                        if net not in drivers or drivers[net] is not None:
                            faults.append("%s/%s is on %s, which is no clock net" % (name, pin, net))
                    elif net != tie_net or drivers.get(net) != tie_name:
                        changes.append("%s on %s" % (pin, net))
                changes += ["%s on %s" % (pin, pins[(name, pin)]) for pin in outputs if (name, pin) in pins]
                centre = (x / units + width / 2, y / units + height / 2)
                placed[kind].append(centre)
                boxes.append(centre)
                if changes:
                    used.append((name, kind, island, changes))
                    whole = False
                else:
                    positions[kind].append(centre)
                    counts[kind] += 1
        if boxes and whole:
            centres.append((sum(c[0] for c in boxes) / len(boxes), sum(c[1] for c in boxes) / len(boxes)))
    print("spare-reach: %d islands, %s" % (len(islands), ", ".join("%d %s" % (len(placed[k]), k) for k, _, _ in mix)))

    # List the used spares and the free set
    total = sum(len(placed[kind]) for kind, _, _ in mix)
    print("spare-reach: %d of %d spares used, %d islands with none used" % (len(used), total, len(centres)))
    if used:
        print("spare-reach: %-22s %-6s %6s  %s" % ("used spare", "type", "island", "pins off the plan"))
        for name, kind, island, changes in used:
            print("spare-reach: %-22s %-6s %6d  %s" % (name, kind, island, ", ".join(changes)))
    print("spare-reach: free %s" % ", ".join("%d %s" % (counts[k], k) for k, _, _ in mix))

    # Grid over the rows, banks excluded
    x_max = max(row[2] for row in rows) / units
    y_max = max(row[1] for row in rows) / units + 1
    xs = numpy.arange(GRID_UM / 2, x_max, GRID_UM)
    ys = numpy.arange(GRID_UM / 2, y_max, GRID_UM)
    inside = numpy.zeros((len(ys), len(xs)), dtype=bool)
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                     if b[1] > a[1]) / units
    for x0, y0, x1 in rows:
        in_y = (ys >= y0 / units) & (ys < y0 / units + row_height)
        in_x = (xs >= x0 / units) & (xs < x1 / units)
        inside[numpy.ix_(in_y, in_x)] = True
    bank_width, bank_height = lefs[macro_master][0:2]
    for x, y, _, orient in banks:
        in_y = (ys >= y / units) & (ys < y / units + bank_height)
        in_x = (xs >= x / units) & (xs < x / units + bank_width)
        inside[numpy.ix_(in_y, in_x)] = False
    grid_y, grid_x = numpy.nonzero(inside)
    points_x = xs[grid_x]
    points_y = ys[grid_y]
    print("spare-reach: %d grid points at %.1f um over the rows, %d banks excluded" % (len(points_x), GRID_UM, len(banks)))
    if len(points_x) == 0:
        raise ReachError("no grid point lies on a row")

    # Pin channels: between neighbouring banks, up to the banks' top
    channel = numpy.zeros(len(points_x), dtype=bool)
    ordered = sorted(banks)
    for west, east in zip(ordered, ordered[1:]):
        if east[0] / units > west[0] / units + bank_width:
            channel |= ((points_x >= west[0] / units + bank_width) & (points_x < east[0] / units)
                        & (points_y < max(west[1], east[1]) / units + bank_height))
    zones = [("open", ~channel, args.reach_um), ("channel", channel, args.channel_reach_um)]
    print("spare-reach: %d points in the open area, %d in the banks' pin channels" % ((~channel).sum(), channel.sum()))

    # Reach of each type: nearest free spare from every point
    # The limits hold for the free spares, the ones that a later fix can take. With spares used, the
    # reach of all placed spares is given beside it, the plan's figure before any fix.
    def reach(centres_of_kind):
        nearest = numpy.full(len(points_x), numpy.inf)
        for x, y in centres_of_kind:
            numpy.minimum(nearest, numpy.abs(points_x - x) + numpy.abs(points_y - y), out=nearest)
        return nearest

    for kind, master, count in mix:
        if not positions[kind]:
            faults.append("no free %s spare at all" % kind)
            continue
        nearest = reach(positions[kind])
        planned = reach(placed[kind]) if used else None
        for zone, mask, limit in zones:
            if not mask.any():
                continue
            worst = int(numpy.flatnonzero(mask)[numpy.argmax(nearest[mask])])
            verdict = "over the limit" if nearest[worst] > limit else "within"
            beside = ", all placed %.1f um" % planned[mask].max() if used else ""
            print("spare-reach: %-6s %4d of %-20s %-7s worst %5.1f um at (%.1f, %.1f), mean %4.1f um, %s %.1f um%s"
                  % (kind, counts[kind], master, zone, nearest[worst], points_x[worst], points_y[worst],
                     nearest[mask].mean(), verdict, limit, beside))
            if nearest[worst] > limit:
                faults.append("free %s reach %.1f um at (%.1f, %.1f) over %.1f um"
                              % (kind, nearest[worst], points_x[worst], points_y[worst], limit))

    # Radius that holds a patch's whole islands around every open point
    if len(centres) >= args.patch_islands:
        distances = numpy.stack([numpy.abs(points_x - x) + numpy.abs(points_y - y) for x, y in centres])
        kth = numpy.partition(distances, args.patch_islands - 1, axis=0)[args.patch_islands - 1]
        for zone, mask, limit in zones:
            if not mask.any():
                continue
            worst = int(numpy.flatnonzero(mask)[numpy.argmax(kth[mask])])
            print("spare-reach: %d islands within %.1f um of every %s point, worst at (%.1f, %.1f), median %.1f um,"
                  " 95%% of points %.1f um%s"
                  % (args.patch_islands, kth[worst], zone, points_x[worst], points_y[worst],
                     numpy.median(kth[mask]), numpy.percentile(kth[mask], 95),
                     ", limit %.1f um" % args.patch_um if zone == "open" else ""))
            if zone == "open" and kth[worst] > args.patch_um:
                faults.append("%d islands reach %.1f um over %.1f um" % (args.patch_islands, kth[worst], args.patch_um))
    else:
        faults.append("%d islands, fewer than a patch's %d" % (len(centres), args.patch_islands))

    for fault in faults[:20]:
        print("spare-reach: fault: %s" % fault)
    if len(faults) > 20:
        print("spare-reach: %d more faults" % (len(faults) - 20))
    if faults:
        print("spare-reach: FAIL, %d faults" % len(faults))
        return 1
    print("spare-reach: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReachError as error:
        print("spare-reach: FAIL, %s" % error)
        sys.exit(1)
