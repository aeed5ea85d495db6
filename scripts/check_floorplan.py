#!/usr/bin/env python3
"""Hold a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re

from bump_sources import feed_points
from layout_files import Def, cell_area, lef_macros, lef_paths, netlist_cells, number, read_settings

TOLERANCE = 0.002


class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, problems, summary):
        if problems:
            for problem in problems[:12]:
                print("  %s" % problem)
            if len(problems) > 12:
                print("  ... %d more" % (len(problems) - 12))
            print("check failed: %s: %s" % (name, summary))
            self.failed.append(name)
        else:
            print("check passed: %s: %s" % (name, summary))


def near(a, b, tolerance=TOLERANCE):
    return abs(a - b) <= tolerance


def outline(settings):
    width, height = number(settings, "die_width"), number(settings, "die_height")
    inner_x, inner_y = width - number(settings, "notch_width"), height - number(settings, "notch_height")
    return width, height, inner_x, inner_y


def check_outline(checks, layout, settings):
    width, height, inner_x, inner_y = outline(settings)
    expected = {(0.0, 0.0), (width, 0.0), (width, inner_y), (inner_x, inner_y), (inner_x, height), (0.0, height)}
    found = set(layout.die)
    problems = []
    if len(layout.die) != 6 or any(not any(near(x, ex) and near(y, ey) for ex, ey in expected) for x, y in found):
        problems.append("die %s, expected the L %s" % (sorted(found), sorted(expected)))
    checks.result("outline", problems, "L of %.2f by %.2f um less a %.2f by %.2f um notch" % (
        width, height, width - inner_x, height - inner_y))


def check_utilization(checks, layout, settings, macros, netlist):
    width, height, inner_x, inner_y = outline(settings)
    l_area = width * height - (width - inner_x) * (height - inner_y)
    cells, macro = cell_area(netlist_cells(netlist), macros, settings)
    synthesized = (cells + macro) / l_area
    placed = 0.0
    for master, status, location, orient in layout.components.values():
        if master == settings["tap_master"] or master == settings["macro_master"]:
            continue
        w, h = macros[master]["size"]
        placed += w * h
    placed_share = (placed + macro) / l_area
    target = number(settings, "target_utilization")
    problems = []
    if abs(synthesized - target) > 0.01:
        problems.append("synthesized cells and macros fill %.1f%% of the L, target %.0f%% within 1 point" % (
            100 * synthesized, 100 * target))
    checks.result("utilization", problems, "%.1f%% synthesized (cells %.0f um2 with scan flops, macros %.0f um2, L %.0f um2), "
                  "%.1f%% as placed" % (100 * synthesized, cells, macro, l_area, 100 * placed_share))


def bank_boxes(layout, settings, macros):
    width, height = macros[settings["macro_master"]]["size"]
    banks = []
    for name, (master, status, location, orient) in layout.components.items():
        if master == settings["macro_master"]:
            x, y = location
            banks.append((x, y, x + width, y + height, orient, name, status))
    return sorted(banks)


def check_macros(checks, layout, settings, macros):
    banks = bank_boxes(layout, settings, macros)
    margin = number(settings, "core_margin")
    width = number(settings, "die_width")
    channel = number(settings, "macro_channel")
    pins = macros[settings["macro_master"]]["pin_boxes"]
    problems = []
    if len(banks) != int(settings["macro_count"]):
        problems.append("%d banks, expected %s" % (len(banks), settings["macro_count"]))
    for index, (x1, y1, x2, y2, orient, name, status) in enumerate(banks):
        expected = "FN" if index % 2 == 0 else "N"
        if orient != expected:
            problems.append("%s is %s, expected %s (pairs MY then R0)" % (name, orient, expected))
        if status != "FIXED":
            problems.append("%s is %s, not fixed" % (name, status))
        if not near(y1, margin):
            problems.append("%s stands at y %.3f, not flush with the core's south edge %.3f" % (name, y1, margin))
        pin_y = y1 + (pins["addr_in[0]"][1] + pins["addr_in[0]"][3]) / 2
        if not near((pin_y - 0.012) / 0.048, round((pin_y - 0.012) / 0.048), 1e-6):
            problems.append("%s puts its M4 pins off the tracks (pin at y %.3f)" % (name, pin_y))
        if index + 1 < len(banks):
            gap = banks[index + 1][0] - x2
            wanted = channel if index % 2 == 0 else 0.0
            if not near(gap, wanted):
                problems.append("%.3f um between %s and %s, expected %.3f" % (gap, name, banks[index + 1][5], wanted))
    if banks and banks[-1][2] < width - margin - 0.054 - TOLERANCE:
        problems.append("the bank row ends at x %.3f, short of the core's east edge" % banks[-1][2])
    checks.result("macros", problems, "%d banks in MY/R0 pairs with %.1f um channels, back to back, flush south and east" % (
        len(banks), channel))


def check_keepouts(checks, layout, settings, macros):
    halo = number(settings, "macro_halo")
    banks = bank_boxes(layout, settings, macros)
    problems = []
    for x, y, end in layout.rows:
        top = y + 0.27
        for bx1, by1, bx2, by2, orient, name, status in banks:
            if x < bx2 + halo - TOLERANCE and end > bx1 - halo + TOLERANCE and y < by2 + halo - TOLERANCE and top > by1 - halo + TOLERANCE:
                problems.append("row at (%.3f, %.3f) lies within %.1f um of %s" % (x, y, halo, name))
    inside = 0
    for name, (master, status, location, orient) in layout.components.items():
        if master == settings["macro_master"] or location is None:
            continue
        w, h = macros[master]["size"]
        cx, cy = location[0] + w / 2, location[1] + h / 2
        for bx1, by1, bx2, by2, _, bank, _ in banks:
            if bx1 < cx < bx2 and by1 < cy < by2:
                inside += 1
                if inside <= 5:
                    problems.append("cell %s stands on %s" % (name, bank))
    checks.result("keep-outs", problems, "no row within %.1f um of a bank, no cell on a bank" % halo)


def check_taps(checks, layout, settings, macros):
    reach = number(settings, "tap_rule")
    taps = {}
    tap_width = macros[settings["tap_master"]]["size"][0]
    for master, status, location, orient in layout.components.values():
        if master == settings["tap_master"]:
            taps.setdefault(round(location[1], 3), []).append(location[0] + tap_width / 2)
    problems = []
    worst = 0.0
    for x, y, end in layout.rows:
        centres = sorted(t for t in taps.get(round(y, 3), []) if x - TOLERANCE <= t <= end + TOLERANCE)
        if not centres:
            problems.append("row at (%.3f, %.3f) to %.3f has no tap" % (x, y, end))
            continue
        far = max(centres[0] - x, end - centres[-1], max((b - a) / 2 for a, b in zip(centres, centres[1:])) if len(centres) > 1 else 0.0)
        worst = max(worst, far)
        if far > reach:
            problems.append("row at (%.3f, %.3f) has a site %.2f um from its nearest tap" % (x, y, far))
    checks.result("taps", problems, "every row site within %.1f um of a tap (farthest %.2f um) in %d rows" % (
        reach, worst, len(layout.rows)))


def ports(layout, pattern):
    found = [name for name in layout.pins if re.fullmatch(pattern, name)]
    return sorted(found, key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])


def check_pins(checks, layout, settings, macros):
    width, height, inner_x, inner_y = outline(settings)
    problems = []

    def on_edge(names, edge, low, high):
        for name in names:
            pin = layout.pins.get(name)
            if pin is None:
                problems.append("%s is not placed" % name)
                continue
            x, y = pin["x"], pin["y"]
            if edge == "west":
                ok, along = x < 1.0, y
            elif edge == "south":
                ok, along = y < 1.0, x
            elif edge == "notch horizontal":
                ok, along = abs(y - inner_y) < 1.0 and x > inner_x, x
            else:
                ok, along = abs(x - inner_x) < 1.0 and y > inner_y, y
            if not ok or not (low <= along <= high):
                problems.append("%s at (%.3f, %.3f) is not on the %s edge between %.1f and %.1f" % (name, x, y, edge, low, high))

    def in_order(names, key, descending):
        values = [key(layout.pins[name]) for name in names if name in layout.pins]
        pairs = list(zip(values, values[1:]))
        if any((b >= a) if descending else (b <= a) for a, b in pairs):
            problems.append("%s .. %s are out of order" % (names[0], names[-1]))

    write = ["wr_valid", "wr_ready"] + ports(layout, r"wr_tensor\[\d+\]") + ports(layout, r"wr_view\[\d+\]")
    for field in "nchw":
        write += ports(layout, r"wr_%s\[\d+\]" % field)
    write += ports(layout, r"wr_data\[\d+\]")
    read = ["rq_valid", "rq_ready"] + ports(layout, r"rq_tensor\[\d+\]") + ports(layout, r"rq_view\[\d+\]")
    for field in "nchw":
        read += ports(layout, r"rq_%s\[\d+\]" % field)
    scan = ["scan_mode", "scan_en"] + ports(layout, r"scan_in\[\d+\]") + ports(layout, r"scan_out\[\d+\]")
    ring = ["ring_clk", "ring_rst_n", "ring_in_valid"] + ports(layout, r"ring_in_data\[\d+\]") + ["ring_out_valid"] + ports(layout, r"ring_out_data\[\d+\]")
    data = ports(layout, r"rd_data\[\d+\]")
    banks = bank_boxes(layout, settings, macros)
    bank_west = banks[0][0] if banks else width

    on_edge(write, "west", 0.55 * height, height)
    on_edge(["clk", "rst_n"], "west", 0.45 * height, 0.55 * height)
    on_edge(read, "west", 0.25 * height, 0.45 * height)
    on_edge(scan, "west", 0.0, 0.23 * height)
    on_edge(ring, "south", 0.0, bank_west)
    on_edge(data[:256], "notch horizontal", inner_x, width)
    on_edge(data[256:], "notch vertical", inner_y, height)
    on_edge(["rd_valid", "rd_ready", "rd_error"], "notch horizontal", inner_x, inner_x + 5.0)
    west = write + ["clk", "rst_n"] + read + scan
    in_order(west, lambda pin: pin["y"], True)
    in_order(ring, lambda pin: pin["x"], False)
    in_order(["rd_valid", "rd_ready", "rd_error"] + data[:256], lambda pin: pin["x"], False)
    in_order(data[256:], lambda pin: pin["y"], False)
    if len(data) != 512:
        problems.append("%d rd_data pins, expected 512" % len(data))
    checks.result("pins", problems, "%d pins: write, clock, read and scan down the west edge, ring on the south edge, "
                  "read data on the notch's inner edges" % len(layout.pins))


def net_index(layout):
    """Pin to net, and each net's pins, from the DEF."""
    of_pin = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            of_pin[(instance, pin)] = net
    return of_pin


def check_chains(checks, layout, settings, macros, chains_path):
    of_pin = net_index(layout)

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("use") != "SUPPLY":
                    return ("port", pin)
            else:
                master = layout.components[instance][0]
                if macros[master]["pins"].get(pin) == "OUTPUT":
                    return (instance, pin)
        return None

    def single_input(master):
        directions = macros[master]["pins"]
        inputs = [p for p, d in directions.items() if d == "INPUT"]
        outputs = [p for p, d in directions.items() if d == "OUTPUT"]
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return source[1]
            master = layout.components[source[0]][0]
            if master.startswith("ICG"):
                net = of_pin.get((source[0], "CLK"))
            elif single_input(master):
                net = of_pin.get((source[0], single_input(master)))
            else:
                return source[0]
        return "loop"

    def data_source(net):
        for _ in range(64):
            source = driver(net)
            if source is None or source[0] == "port":
                return source
            master = layout.components[source[0]][0]
            if single_input(master):
                net = of_pin.get((source[0], single_input(master)))
            else:
                return source
        return None

    by_netlist_name = {name.replace("\\", ""): name for name in layout.components}
    chains = []
    for line in open(chains_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"in": words[3], "out": words[5], "members": []})
        else:
            chains[-1]["members"].append(by_netlist_name.get(words[0], words[0]))
    problems = []
    expected = int(settings["chain_count"])
    if len(chains) != expected:
        problems.append("%d chains, expected %d" % (len(chains), expected))
    async_inputs = settings["async_inputs"].split()
    flops = {name for name, value in layout.components.items() if value[0].startswith("SDFH")}
    listed = set()
    for chain in chains:
        members = chain["members"]
        listed.update(members)
        roots = {clock_root(of_pin.get((member, "CLK"))) for member in members}
        if len(roots) != 1:
            problems.append("chain %s mixes clock domains %s" % (chain["in"], sorted(roots)))
        net = of_pin.get(("PIN", chain["in"]))
        for member in members:
            if of_pin.get((member, "SI")) != net or net is None:
                problems.append("%s/SI is not on the chain net %s" % (member, net))
                break
            net = of_pin.get((member, "QN"))
        if of_pin.get(("PIN", chain["out"])) != net:
            problems.append("%s is not on the last flop's QN net" % chain["out"])
        if members:
            last = members[-1]
            source = data_source(of_pin.get((last, "D")))
            domain = clock_root(of_pin.get((last, "CLK")))
            if source and ((source[0] == "port" and source[1] in async_inputs) or
                           (source[0] in flops and clock_root(of_pin.get((source[0], "CLK"))) != domain)):
                problems.append("chain %s ends on the synchronizer first stage %s" % (chain["in"], last))
    missing = flops - listed
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    slvt = [name for name, value in layout.components.items() if value[0].startswith("SDF") and value[0].endswith("_SL")]
    if slvt:
        problems.append("%d scan flops are SLVT, such as %s" % (len(slvt), slvt[0]))
    lengths = [len(chain["members"]) for chain in chains]
    checks.result("scan chains", problems, "%d chains of %s flops, %d flops in all, one clock domain a chain" % (
        len(chains), "%d to %d" % (min(lengths), max(lengths)) if lengths else "no", len(listed)))


def check_layers(checks, layout, settings):
    problems = []
    signal_low, signal_high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    for name, top in (("signal", signal_high), ("clock", clock_high)):
        if int(top[1:]) > 7:
            problems.append("%s routing reaches %s" % (name, top))
    if int(signal_low[1:]) < 1:
        problems.append("signal routing starts at %s" % signal_low)
    for name, pin in layout.pins.items():
        if pin["use"] == "SIGNAL" and int(pin["layer"][1:]) > 7:
            problems.append("signal pin %s on %s" % (name, pin["layer"]))
    for net, layers in layout.net_wires.items():
        high = [layer for layer in layers if int(layer[1:]) > 7]
        if high:
            problems.append("signal net %s routed on %s" % (net, ",".join(sorted(high))))
    supply_layers = {}
    for net, layer, width, x1, y1, x2, y2 in layout.special:
        supply_layers.setdefault(net, set()).add(layer)
    for net, layers in supply_layers.items():
        if net not in ("VDD", "VSS"):
            problems.append("special net %s on %s" % (net, ",".join(sorted(layers))))
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            if layer not in supply_layers.get(net, set()):
                problems.append("%s has no %s mesh" % (net, layer))
    checks.result("layers", problems, "signals on %s (M1 inside the cells), clocks on %s, M8 and M9 carry VDD and VSS only" % (
        settings["signal_layers"], settings["clock_layers"]))


def check_sources(checks, layout, settings, sources_path):
    problems = []
    expected = feed_points(layout, settings)
    text = open(sources_path).read()
    for net in ("VDD", "VSS"):
        match = re.search(r"^sources\.%s\s*=\s*\[(.*)\]\s*$" % net, text, re.M)
        if not match:
            problems.append("%s has no sources line" % net)
            continue
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', match.group(1))]
        if sorted(points) != [(round(x, 3), round(y, 3)) for x, y in expected[net]]:
            problems.append("%s feed points differ from the grid of this layout; run make sources" % net)
    checks.result("bump sources", problems, "%s matches the M9 straps under the bumps (%d and %d points)" % (
        sources_path, len(expected["VDD"]), len(expected["VSS"])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--sources", required=True, help="bump feed points of the sign-off configuration")
    args = parser.parse_args()

    settings = read_settings()
    macros = lef_macros(lef_paths(settings))
    print("check floorplan: reading %s" % args.def_file)
    layout = Def(args.def_file)
    checks = Checks()
    check_outline(checks, layout, settings)
    check_utilization(checks, layout, settings, macros, args.netlist)
    check_macros(checks, layout, settings, macros)
    check_keepouts(checks, layout, settings, macros)
    check_taps(checks, layout, settings, macros)
    check_pins(checks, layout, settings, macros)
    check_chains(checks, layout, settings, macros, args.chains)
    check_layers(checks, layout, settings)
    check_sources(checks, layout, settings, args.sources)
    if checks.failed:
        print("check floorplan: %d failed: %s" % (len(checks.failed), ", ".join(checks.failed)))
        raise SystemExit(1)
    print("check floorplan: all passed")


if __name__ == "__main__":
    main()
