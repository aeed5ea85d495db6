#!/usr/bin/env python3
"""Static drop with the standard cells' dynamic power scaled, beside the sign-off's figure."""

import argparse
import csv
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib

from signoff_report import figure_values

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(ROOT, "flow", "settings.tcl"))
FEED_HALF_SIZE = 0.2
MATCH_MV = 0.2
MATCH_SHARE = 0.1
UNITS = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9}


def fail(message):
    print("ir-scaled: %s" % message)
    print("ir-scaled: FAIL")
    sys.exit(1)


def def_masters(path):
    """Master and DEF name of each component, by its name without escapes."""
    masters = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = (match.group(2), match.group(1))
    if not masters:
        fail("no components in %s" % path)
    return masters


def column(header, words):
    for index, name in enumerate(header):
        if all(word in name.lower() for word in words):
            return index
    return None


def instance_power(path, total_mw):
    """Internal, switching and leakage power of each instance in watts, from the sign-off's table."""
    rows = list(csv.reader(open(path), delimiter="\t"))
    if not rows:
        fail("%s is empty" % path)
    header = rows[0]
    columns = {key: column(header, [key]) for key in ("internal", "switching", "leakage")}
    columns["instance"] = column(header, ["inst"])
    if columns["instance"] is None:
        columns["instance"] = column(header, ["name"])
    if any(index is None for index in columns.values()):
        fail("%s: no instance, internal, switching and leakage columns in its header %s" % (path, header))

    # Take the unit from the header, else from the sum against the reported total
    unit = None
    for name in (header[columns["internal"]], header[columns["switching"]]):
        match = re.search(r"(?:^|[^a-z])(w|mw|uw|nw)(?:[^a-z]|$)", name.lower())
        if match:
            unit = UNITS[match.group(1)]
    powers = {}
    for number, row in enumerate(rows[1:], 2):
        if not row or all(not cell.strip() for cell in row):
            continue
        try:
            values = [float(row[columns[key]]) for key in ("internal", "switching", "leakage")]
        except (IndexError, ValueError):
            fail("%s:%d: unparsed line: %s" % (path, number, "\t".join(row)))
        powers[row[columns["instance"]].replace("\\", "")] = values
    raw = sum(sum(values) for values in powers.values())
    if unit is None:
        unit = min(UNITS.values(), key=lambda scale: abs(raw * scale * 1e3 - total_mw))
        print("ir-scaled: %s has no unit in its header; %s fits the reported total" % (
            path, [name for name, scale in UNITS.items() if scale == unit][0]))
    return {name: [value * unit for value in values] for name, values in powers.items()}, raw * unit * 1e3


def configuration_power(path):
    """The [power] table of a sign-off configuration and the files that it includes."""
    settings = {}
    pending = [path]
    while pending:
        current = pending.pop(0)
        if not os.path.isfile(current):
            fail("missing configuration %s" % current)
        table = tomllib.load(open(current, "rb"))
        include = table.get("include", [])
        pending += [include] if isinstance(include, str) else include
        for key, value in table.get("power", {}).items():
            if isinstance(value, dict):
                settings.setdefault(key, {}).update(value)
            else:
                settings[key] = value
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's output folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    report_path = os.path.join(args.report, "report.json")
    table_path = os.path.join(args.report, "power", "instances.tsv")
    for path in (args.def_path, report_path, table_path, args.config):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    os.makedirs(args.work, exist_ok=True)

    # Sign-off's figures
    report = json.load(open(report_path))
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            fail("the sign-off's %s check did not run (%s)" % (name, checks.get(name, {}).get("status")))
    figures = figure_values(report, checks["power"], checks["ir"])
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        fail("%s holds no power_mw or ir_drop_pct" % report_path)
    print("ir-scaled: sign-off: power %.3f mW, macros %.3f mW, drop %.2f%%" % (
        figures["power_mw"], figures.get("macro_power_mw", 0.0), figures["ir_drop_pct"]))
    signoff_mv = {}
    for item in checks["ir"].get("items", []):
        print("ir-scaled: sign-off: ir %s: %s: %s" % (item.get("name"), item.get("status"), item.get("text")))
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if match and value:
            signoff_mv[match.group(1)] = float(value.group(1))

    # Split each instance's power; a macro adds its stated power to its Liberty power, as in the sign-off
    power_settings = configuration_power(args.config)
    macro_mw = power_settings.get("macro_mw", {})
    feeds = power_settings.get("sources", {})
    masters = def_masters(args.def_path)
    powers, table_mw = instance_power(table_path, figures["power_mw"])
    cases = {"signoff": {}, "dynamic": {}}
    parts = {"dynamic": 0.0, "leakage": 0.0, "macro": 0.0}
    missing = []
    for name, (master, def_name) in masters.items():
        if master in macro_mw:
            watts = sum(powers.get(name, [])) + macro_mw[master] * 1e-3
            cases["signoff"][def_name] = watts
            cases["dynamic"][def_name] = 0.0
            parts["macro"] += watts
            continue
        if name not in powers:
            if not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                missing.append(name)
            continue
        internal, switching, leakage = powers[name]
        cases["signoff"][def_name] = internal + switching + leakage
        cases["dynamic"][def_name] = internal + switching
        parts["dynamic"] += internal + switching
        parts["leakage"] += leakage
    unknown = [name for name in powers if name not in masters]
    if missing or unknown:
        fail("%d cells of the layout have no power in the table (%s), and %d rows of the table are no cell of it (%s)" % (
            len(missing), " ".join(missing[:3]), len(unknown), " ".join(unknown[:3])))
    print("ir-scaled: table %.3f mW: dynamic %.3f mW and leakage %.3f mW in standard cells, %.3f mW in %d macros" % (
        table_mw, parts["dynamic"] * 1e3, parts["leakage"] * 1e3, parts["macro"] * 1e3,
        sum(1 for master, _ in masters.values() if master in macro_mw)))

    # Write the power sets and the feed points
    for case, values in cases.items():
        with open(os.path.join(args.work, "%s.power" % case), "w") as output:
            for name, watts in values.items():
                output.write("%s\t%.6e\n" % (name, watts))
        print("ir-scaled: %s: %.3f mW" % (case, sum(values.values()) * 1e3))
    for net in ("VDD", "VSS"):
        with open(os.path.join(args.work, "%s.feeds" % net), "w") as output:
            for layer, x, y in feeds.get(net, []):
                output.write("%s %.4f %.4f %.4f\n" % (layer, x, y, FEED_HALF_SIZE))
        print("ir-scaled: %s: %s" % (net, "%d feed points" % len(feeds[net]) if feeds.get(net) else "fed over its block pins"))

    # Solve both power sets on both rails in one session
    log = os.path.join(args.work, "openroad.log")
    environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"), FLOW_SETTINGS=SETTINGS, IR_DEF=os.path.abspath(args.def_path),
                       IR_WORK=os.path.abspath(args.work), IR_CASES=" ".join(cases), IR_SUPPLY=str(args.supply))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for name in glob.glob(os.path.join(args.work, "*.csv")):
        os.remove(name)
    print("ir-scaled: solving the grid (log %s)" % log)
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run([args.openroad, "-exit", os.path.join(ROOT, "scripts", "ir_scaled.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode
    worst = {}
    case = net = None
    for line in open(log):
        if line.startswith("ir-scaled:"):
            print(line.rstrip())
        match = re.match(r"ir-scaled: (\w+): solving (\w+)", line)
        if match:
            case, net = match.groups()
        match = re.match(r"Worstcase IR drop\s*:\s*(\S+)\s*V", line)
        if match and case:
            worst[(case, net)] = float(match.group(1))
            case = net = None
    if status != 0 or len(worst) != 4:
        fail("the grid solve ended with status %d and %d of 4 results (log %s)" % (status, len(worst), log))
    print("ir-scaled: solved in %d s" % (time.time() - start))

    # Add the scaled part of the dynamic drop to the whole drop at every cell and macro supply pin
    problems = []
    for net in ("VDD", "VSS"):
        drops = {}
        for case in cases:
            path = os.path.join(args.work, "%s_%s.csv" % (case, net))
            if not os.path.isfile(path):
                fail("missing pin voltages %s" % path)
            rows = list(csv.reader(open(path)))
            if not rows or rows[0][:2] != ["Instance", "Terminal"] or rows[0][-1] != "Voltage":
                fail("%s: unexpected header %s" % (path, rows[0] if rows else None))
            values = {}
            for row in rows[1:]:
                try:
                    voltage = float(row[-1])
                except (IndexError, ValueError):
                    fail("%s: unparsed line: %s" % (path, ",".join(row)))
                values[tuple(row[:5])] = args.supply - voltage if net == "VDD" else voltage
            drops[case] = values
        if set(drops["signoff"]) != set(drops["dynamic"]) or not drops["signoff"]:
            fail("%s: the two solves give different pins" % net)
        pin, drop = max(((key, value + (args.scale - 1.0) * drops["dynamic"][key])
                         for key, value in drops["signoff"].items()), key=lambda item: item[1])
        plain = max(drops["signoff"].values())
        percent = 100.0 * drop / args.supply
        print("ir-scaled: %s: %.2f mV at the sign-off's power (%.2f mV at a pin), the sign-off's %s mV" % (
            net, worst[("signoff", net)] * 1e3, plain * 1e3, signoff_mv.get(net, "no")))

        # Trust the sum only where the unscaled solve gives the sign-off's own drop
        if net not in signoff_mv:
            problems.append("the sign-off gives no drop for %s" % net)
        elif abs(worst[("signoff", net)] * 1e3 - signoff_mv[net]) > max(MATCH_MV, MATCH_SHARE * signoff_mv[net]):
            problems.append("%s: the unscaled solve gives %.2f mV, the sign-off %.2f mV" % (
                net, worst[("signoff", net)] * 1e3, signoff_mv[net]))
        print("ir-scaled: %s: %.2f mV (%.2f%%) with dynamic power times %.2f, at %s %s (%s, %s um), limit %.1f%%" % (
            net, drop * 1e3, percent, args.scale, pin[0], pin[1], pin[3], pin[4], args.limit_pct))
        if percent > args.limit_pct:
            problems.append("%s drops %.2f%%" % (net, percent))
    for problem in problems:
        print("ir-scaled: %s" % problem)
    print("ir-scaled: %s" % ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
