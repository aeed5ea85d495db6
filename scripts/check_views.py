#!/usr/bin/env python3
"""Hand-off views of the routed block against the layout they come from."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from pin_order import read_def

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
QUANTITIES = ("setup slack", "hold slack", "latest arrival", "earliest arrival")


def say(message):
    print("check-views: %s" % message, flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def settings(expression):
    """Value of a Tcl expression after the flow settings are sourced."""
    script = "source %s; puts [join [list %s]]" % (os.path.join(ROOT, "flow", "settings.tcl"), expression)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail("flow settings: %s" % (result.stderr.strip() or "no value for %s" % expression))
    return result.stdout.split()


# Abstract against the layout

def read_lef(path, units):
    """Size, {pin: set of shapes} and {layer: [rects]} of the one macro, in DEF units."""
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    section = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin, section = words[1], "pin"
                pins[pin] = set()
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin, section = None, ""
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    rect = tuple(round(float(value) * units) for value in words[1:5])
                except ValueError:
                    fail("%s line %d: cannot read %s" % (path, number, line.strip()))
                if section == "pin":
                    pins[pin].add((layer,) + rect)
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    fail("%s line %d: a rectangle outside a pin or the obstructions" % (path, number))
            elif words[0] in ("POLYGON", "PATH", "VIA") and section:
                fail("%s line %d: %s shapes are not compared" % (path, number, words[0]))
    if size is None or not pins:
        fail("%s has no size or no pins" % path)
    return size, pins, obstructions


def supply_straps(path, layers):
    """{net: set of shapes} of the special wires on the given layers, vias left out."""
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                continue
            wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                             line)
            if not wire or wire.group(1) not in layers:
                continue
            layer, width = wire.group(1), int(wire.group(2))
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            half = width // 2
            if y1 == y2:
                shape = (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                shape = (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            straps.setdefault(net, set()).add(shape)
    return straps


def inside_outline(outline, x, y):
    """Point in polygon by crossings, for a point off every edge."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2 and x1 > x and min(y1, y2) < y < max(y1, y2):
            crossings += 1
    return crossings % 2 == 1


def covers_outline(rects, outline):
    """Whether the rectangles cover exactly the outline, on a grid of their corners."""
    xs = sorted({x for x, _ in outline} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({y for _, y in outline} | {r[1] for r in rects} | {r[3] for r in rects})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            covered = any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)
            if covered != inside_outline(outline, x, y):
                return False
    return True


def check_abstract(lef_path, def_path):
    say("abstract: %s against %s" % (lef_path, def_path))
    units, outline, def_pins = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, units)
    problems = []

    # Compare the outline
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    if size != (width, height):
        problems.append("size %s against the outline's %s" % (size, (width, height)))
    for layer in ["M%d" % number for number in range(1, 8)]:
        if layer not in obstructions:
            problems.append("no obstruction on %s" % layer)
        elif not covers_outline(obstructions[layer], outline):
            problems.append("obstructions on %s do not cover exactly the outline" % layer)
    extra = sorted(set(obstructions) - {"M%d" % number for number in range(1, 8)})
    if extra:
        problems.append("obstructions on %s as well" % ", ".join(extra))
    say("abstract: outline %d points, size %.3f by %.3f um, obstructions on %s" % (
        len(outline), size[0] / units, size[1] / units, ", ".join(sorted(obstructions))))

    # Compare every pin, the supplies with the layout's M8 straps added
    straps = supply_straps(def_path, {"M8"})
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append("pin %s is missing from the abstract" % name)
            continue
        if name not in def_pins:
            problems.append("pin %s is not in the layout" % name)
            continue
        expected = set(def_pins[name][1]) | straps.get(name, set())
        if lef_pins[name] != expected:
            missing = sorted(expected - lef_pins[name])[:2]
            added = sorted(lef_pins[name] - expected)[:2]
            problems.append("pin %s differs: layout has %s, abstract has %s" % (name, missing, added))
    for name in ("VDD", "VSS"):
        layers = sorted({shape[0] for shape in lef_pins.get(name, ())})
        say("abstract: %s has %d shapes on %s" % (name, len(lef_pins.get(name, ())), "+".join(layers)))
        if layers != ["M8", "M9"]:
            problems.append("%s is not on M8 and M9" % name)
    say("abstract: %d pins compared" % len(def_pins))
    for problem in problems[:20]:
        say("abstract: %s" % problem)
    if len(problems) > 20:
        say("abstract: %d more differences" % (len(problems) - 20))
    return problems


# Timing of the model against the flat block

def ports_of(netlist, top):
    """[(direction, range, name)] of the top module's ports."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                inside = True
            elif inside:
                declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
                if declaration:
                    ports.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
                elif re.match(r"\s*(wire|endmodule)\b|\s*\S+\s+\S+\s*\(", line) and ports:
                    break
    if not ports:
        fail("%s: no ports of %s" % (netlist, top))
    return ports


def write_wrapper(netlist, top, path):
    ports = ports_of(netlist, top)
    with open(path, "w") as out:
        out.write("module %s_wrapper (%s);\n" % (top, ", ".join(name for _, _, name in ports)))
        for direction, width, name in ports:
            out.write("  %s %s;\n" % (direction, " ".join(filter(None, (width, name)))))
        out.write("  %s u_block (\n%s);\nendmodule\n" % (
            top, ",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports)))
    return len(ports)


def write_constraints(source, path, for_model):
    """The model's constraints as both timing runs read them."""
    kept = []
    replaced = dropped = 0
    for number, line in enumerate(open(source), 1):
        if line.rstrip().endswith("\\"):
            fail("%s line %d: continued lines are not read" % (source, number))
        # Count port budgets from the clock ports
        # The model holds the block's clock latency in its arcs, and a register inside the block
        # is no reference that the wrapper can name.
        if re.match(r"\s*source\s+\S*sdc\.tcl\s*$", line):
            kept.append("proc at_mean_arrival {clock} { list -clock $clock }\n")
            replaced += 1
            continue
        # Drop the bounds that ignore clock latency
        # The model folds that latency into its checks and arcs, so such a bound reads on the
        # model what it never did on the block.
        if re.match(r"\s*set_max_delay\b.*-ignore_clock_latency", line):
            dropped += 1
            continue
        # Drop what names the block's own cells and pins, which the model holds already
        if for_model and re.search(r"\[get_(pins|lib_cells|cells|nets)\b", line):
            dropped += 1
            continue
        kept.append(line)
    if replaced != 1:
        fail("%s: %d lines source the port budget procedures, expected exactly one" % (source, replaced))
    with open(path, "w") as out:
        out.writelines(kept)
    say("timing: %s from %s, %d lines dropped" % (path, source, dropped))


def run_timer(timer, label, environment, log):
    say("timing: %s (log %s)" % (label, log))
    command = shlex.split(timer) + ["-exit", os.path.join(ROOT, "scripts", "check_views.tcl")]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                 env=dict(os.environ, **environment))
    lines = [line.rstrip() for line in open(log) if line.startswith("check-views:")]
    for line in lines:
        print(line, flush=True)
    if status != 0 or not any("ports written" in line for line in lines):
        fail("timing: %s ended with status %d (log %s)" % (label, status, log))


def read_ports(path):
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            fail("%s line %d: cannot read it" % (path, number))
        ports[fields[0]] = fields
    return ports


def number(text):
    """A time in ps, or None where the port has no path of that kind."""
    if text in ("-", "INF", "-INF", "inf", "-inf"):
        return None
    try:
        value = float(text)
    except ValueError:
        fail("timing: cannot read the value %r" % text)
    return None if abs(value) > 1e20 else value


def compare(corner, flat, model, absolute, relative):
    """[(corner, port, quantity, clock, flat, model, difference, limit)] of every compared value."""
    rows = []
    if set(flat) != set(model):
        fail("timing: %s: ports differ: %s" % (corner, sorted(set(flat) ^ set(model))[:5]))
    for port in sorted(flat):
        for index, quantity in enumerate(QUANTITIES):
            flat_text, model_text = flat[port][2 + index], model[port][2 + index]
            flat_value, model_value = number(flat_text), number(model_text)
            if flat_value is None and model_value is None:
                continue
            clock = model[port][6] or flat[port][6] or "-"
            if flat_value is None or model_value is None:
                rows.append((corner, port, quantity, clock, flat_text, model_text, float("inf"), absolute))
                continue
            limit = max(absolute, relative * abs(flat_value))
            rows.append((corner, port, quantity, clock, flat_value, model_value, abs(model_value - flat_value), limit))
    return rows


def check_timing(args, corner, model_lib, spef):
    work = os.path.join(args.work, corner.lower())
    os.makedirs(work, exist_ok=True)
    for path in (model_lib, spef, args.netlist, args.sdc):
        if not os.path.isfile(path):
            fail("timing: %s: missing %s" % (corner, path))
    say("timing: %s: model %s, flat %s with %s" % (corner, model_lib, args.netlist, spef))

    # Write the wrapper and the constraints of both runs
    wrapper = os.path.join(work, "%s_wrapper.v" % args.top)
    say("timing: %s: wrapper %s with %d ports" % (corner, wrapper, write_wrapper(args.netlist, args.top, wrapper)))
    flat_sdc = os.path.join(work, "flat.sdc")
    model_sdc = os.path.join(work, "model.sdc")
    write_constraints(args.sdc, flat_sdc, False)
    write_constraints(args.sdc, model_sdc, True)

    # Time the flat block, then the wrapper
    libraries = settings("[corner_libs %s]" % corner)
    tech_lef = settings("$tech_lef")
    flat_lefs = tech_lef + settings("{*}$cell_lefs $macro_lef")
    runs = (("flat", flat_lefs, libraries, args.netlist, args.top, spef, flat_sdc, "0"),
            ("model", tech_lef + [args.lef], libraries + [model_lib], wrapper, args.top + "_wrapper", "", model_sdc, "1"))
    results = {}
    for label, lefs, libs, netlist, top, parasitics, sdc, clocks in runs:
        table = os.path.join(work, "%s.tsv" % label)
        if os.path.exists(table):
            os.remove(table)
        environment = {"CHECK_LEF": " ".join(os.path.abspath(path) for path in lefs),
                       "CHECK_LIBERTY": " ".join(os.path.abspath(path) for path in libs),
                       "CHECK_NETLIST": os.path.abspath(netlist), "CHECK_TOP": top,
                       "CHECK_SPEF": parasitics and os.path.abspath(parasitics), "CHECK_SDC": os.path.abspath(sdc),
                       "CHECK_OUT": os.path.abspath(table), "CHECK_CLOCKS": clocks}
        run_timer(args.timer, "%s %s" % (corner, label), environment, os.path.join(work, "%s.log" % label))
        results[label] = read_ports(table)
    rows = compare(corner, results["flat"], results["model"], args.limit_ps, args.limit_share)
    if not rows:
        fail("timing: %s: no port has a timed path" % corner)
    worst = max(rows, key=lambda row: row[6])
    over = [row for row in rows if row[6] > row[7]]
    say("timing: %s: %d values of %d ports compared, worst difference %.1f ps (%s %s), %d over the limit" % (
        corner, len(rows), len(results["flat"]), worst[6], worst[1], worst[2], len(over)))
    return rows


def print_table(rows, count):
    say("worst differences, model against flat block (ps), by share of the limit")
    header = ("corner", "port", "check", "clock", "flat", "model", "difference", "limit")
    print("%-6s %-20s %-17s %-9s %10s %10s %10s %7s" % header)
    for corner in dict.fromkeys(row[0] for row in rows):
        ranked = sorted((row for row in rows if row[0] == corner), key=lambda row: row[6] / row[7], reverse=True)
        for corner, port, quantity, clock, flat, model, difference, limit in ranked[:count]:
            values = ["%.1f" % value if isinstance(value, float) else value for value in (flat, model, difference)]
            print("%-6s %-20s %-17s %-9s %10s %10s %10s %7.1f" % (corner, port, quantity, clock, *values, limit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", help="routed netlist without physical-only cells")
    parser.add_argument("--sdc", help="constraints the models were written from")
    parser.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIBERTY", "SPEF"))
    parser.add_argument("--parts", default="abstract,timing")
    parser.add_argument("--top", default="brunig_lcm")
    parser.add_argument("--timer", default="sta -no_splash", help="timer command, run with -exit SCRIPT")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--limit-share", type=float, default=0.02)
    parser.add_argument("--table", type=int, default=8, help="rows of each corner")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    parts = set(args.parts.split(","))
    if not parts or parts - {"abstract", "timing"}:
        fail("unknown parts %s" % args.parts)
    for path in (args.def_path, args.lef):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    os.makedirs(args.work, exist_ok=True)
    problems = []

    if "abstract" in parts:
        found = check_abstract(args.lef, args.def_path)
        if found:
            problems.append("abstract: %d differences from the layout" % len(found))

    if "timing" in parts:
        if not args.corner or not args.netlist or not args.sdc:
            fail("timing needs --corner, --netlist and --sdc")
        rows = []
        for corner, model_lib, spef in args.corner:
            rows += check_timing(args, corner, model_lib, spef)
        print_table(rows, args.table)
        for corner in dict.fromkeys(row[0] for row in rows):
            over = [row for row in rows if row[0] == corner and row[6] > row[7]]
            if over:
                problems.append("timing: %s: %d values differ by more than %.0f ps or %.0f%%" % (
                    corner, len(over), args.limit_ps, 100 * args.limit_share))

    for problem in problems:
        say(problem)
    say("FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
