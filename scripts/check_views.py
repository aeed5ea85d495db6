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
SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(ROOT, "flow", "settings.tcl"))
QUANTITIES = ("setup slack", "hold slack", "latest arrival", "earliest arrival")


def say(message):
    print("check-views: %s" % message, flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def settings(expression):
    """Value of a Tcl expression after the flow settings are sourced."""
    script = "source %s; puts [join [list %s]]" % (SETTINGS, expression)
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


# Hand-off constraints against the flow's

def run_sdc_timer(timer, label, environment, log):
    """Port slacks {(port, scene): (setup, hold)} and the registers that the budget procedures picked."""
    say("constraints: %s (log %s)" % (label, log))
    command = shlex.split(timer) + ["-exit", os.path.join(ROOT, "scripts", "check_sdc.tcl")]
    with open(log, "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                 env=dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"), FLOW_SETTINGS=SETTINGS, **environment))
    lines = [line.rstrip() for line in open(log) if line.startswith("check-sdc:")]
    if status != 0 or not any("port slacks written" in line for line in lines):
        fail("constraints: %s ended with status %d (log %s)" % (label, status, log))
    picked = [line.split("check-sdc: ", 1)[1] for line in lines if " picks " in line]
    slacks = {}
    for number, line in enumerate(open(environment["CHECK_OUT"]), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail("%s line %d: cannot read it" % (environment["CHECK_OUT"], number))
        slacks[(fields[0], fields[2])] = (number_or_none(fields[3]), number_or_none(fields[4]))
    if not slacks:
        fail("constraints: %s gave no port slack" % label)
    return slacks, picked


def number_or_none(text):
    return None if text == "-" else number(text)


def compare_slacks(flow, handoff):
    """[(difference, port, scene, check, flow, hand-off)] of every slack that either run has."""
    if set(flow) != set(handoff):
        fail("constraints: the runs timed different ports or scenes: %s" % sorted(set(flow) ^ set(handoff))[:5])
    rows = []
    for key in sorted(flow):
        for index, check in enumerate(("setup", "hold")):
            first, second = flow[key][index], handoff[key][index]
            if first is None and second is None:
                continue
            if first is None or second is None:
                rows.append((float("inf"), key[0], key[1], check, first, second))
            else:
                rows.append((abs(first - second), key[0], key[1], check, first, second))
    return rows


def print_slacks(rows, count):
    print("%-22s %-9s %-6s %10s %10s %10s" % ("port", "scene", "check", "flow", "hand-off", "difference"))
    for difference, port, scene, check, first, second in sorted(rows, reverse=True)[:count]:
        values = ["%.2f" % value if isinstance(value, float) else "-" for value in (first, second, difference)]
        print("%-22s %-9s %-6s %10s %10s %10s" % (port, scene, check, *values))


def check_sdc(args):
    """Time the routed block with the flow's and the hand-off constraints and compare every port."""
    work = os.path.join(args.work, "sdc")
    os.makedirs(work, exist_ok=True)
    pairs = dict((mode, (flow, handoff)) for mode, flow, handoff in args.sdc_pair)
    if set(pairs) != {"func", "shift"}:
        fail("constraints: give --sdc-pair for func and shift")
    for path in [args.db] + [path for pair in pairs.values() for path in pair]:
        if not os.path.isfile(path):
            fail("constraints: missing %s" % path)
    problems = []

    # Time as the flow does, every corner and both modes in one session
    # This is the reading that the hand-off constraints must reproduce exactly.
    scenes = "ss ff shift_ss shift_ff"
    results = {}
    for label, index in (("flow", 0), ("hand-off", 1)):
        table = os.path.join(work, "%s_all.tsv" % label)
        environment = {"STAGE_INPUT": os.path.abspath(args.db), "CHECK_CORNER": "all", "CHECK_SCENES": scenes,
                       "SDC_FILE": os.path.abspath(pairs["func"][index]),
                       "SHIFT_SDC_FILE": os.path.abspath(pairs["shift"][index]),
                       "CHECK_THREADS": "0", "CHECK_OUT": os.path.abspath(table)}
        results[label] = run_sdc_timer(args.timer, "%s constraints, scenes %s" % (label, scenes), environment,
                                       os.path.join(work, "%s_all.log" % label))
    for line in results["flow"][1]:
        say("constraints: the flow's reading: %s" % line)
    rows = compare_slacks(results["flow"][0], results["hand-off"][0])
    over = [row for row in rows if row[0] > args.sdc_limit_ps]
    worst = max(rows)
    say("constraints: %d slacks of %d ports in scenes %s compared, worst difference %.3f ps (%s %s %s), "
        "%d over %.3f ps" % (len(rows), len({row[1] for row in rows}), scenes, worst[0], worst[1], worst[2],
                             worst[3], len(over), args.sdc_limit_ps))
    print_slacks(rows, args.table)
    if over:
        problems.append("constraints: %d port slacks differ from the flow's by more than %.3f ps" % (
            len(over), args.sdc_limit_ps))

    # Time one corner and one mode at a time, as the sign-off reads the flow's constraints
    # The flow's budget procedures then pick their register again at that corner alone, so the
    # differences are reported and not judged.
    if not args.signoff_corners:
        say("constraints: no single-corner reading asked for")
    for corner in filter(None, args.signoff_corners.split(",")):
        for mode in ("func", "shift"):
            single = {}
            for label, index in (("flow", 0), ("hand-off", 1)):
                table = os.path.join(work, "%s_%s_%s.tsv" % (label, corner.lower(), mode))
                environment = {"STAGE_INPUT": os.path.abspath(args.db), "CHECK_CORNER": corner,
                               "CHECK_SCENES": "default", "SDC_FILE": os.path.abspath(pairs[mode][index]),
                               "CHECK_THREADS": "8", "CHECK_OUT": os.path.abspath(table)}
                single[label] = run_sdc_timer(args.timer, "%s constraints, %s %s alone" % (label, corner, mode),
                                              environment, os.path.join(work, "%s_%s_%s.log" % (
                                                  label, corner.lower(), mode)))
            rows = compare_slacks(single["flow"][0], single["hand-off"][0])
            worst = max(rows)
            say("constraints: %s %s alone: the flow's constraints pick %s; hand-off against them, worst "
                "difference %.2f ps (%s %s), reported only" % (
                    corner, mode, "; ".join(single["flow"][1]) or "no register", worst[0], worst[1], worst[3]))
    return problems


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
    parser.add_argument("--db", help="routed database, for the constraints part")
    parser.add_argument("--sdc-pair", nargs=3, action="append", default=[], metavar=("MODE", "FLOW", "HANDOFF"))
    parser.add_argument("--sdc-limit-ps", type=float, default=0.001)
    parser.add_argument("--signoff-corners", default="SS,FF")
    parser.add_argument("--top", default="brunig_lcm")
    parser.add_argument("--timer", default="sta -no_splash", help="timer command, run with -exit SCRIPT")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--limit-share", type=float, default=0.02)
    parser.add_argument("--table", type=int, default=8, help="rows of each corner")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    parts = set(args.parts.split(","))
    if not parts or parts - {"abstract", "timing", "sdc"}:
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

    if "sdc" in parts:
        if not args.db or not args.sdc_pair:
            fail("sdc needs --db and --sdc-pair")
        problems += check_sdc(args)

    for problem in problems:
        say(problem)
    say("FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
