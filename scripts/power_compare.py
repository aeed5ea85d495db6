#!/usr/bin/env python3
"""Standard-cell power of two bench runs, each from its own sign-off power check."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

from signoff_report import figure_values


def fail(message):
    print("power-compare: %s" % message)
    print("power-compare: FAIL")
    sys.exit(1)


def run_name(run):
    match = re.fullmatch(r"test=(\w+)", run)
    if not match:
        fail("a run is given as test=NAME, not %s" % run)
    return match.group(1)


def cell_power(config, run, out, work, reuse, checks="power"):
    """Total, macro and standard-cell power in mW of one run's power check."""
    if not reuse:
        log = os.path.join(work, "%s.log" % run_name(run))
        command = ["signoff", "run", config, "--only", checks, "--out", out, "-D", "power_run=%s" % run]
        print("power-compare: %s (log %s)" % (" ".join(command), log))
        start = time.time()
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = open(log).read().splitlines()
        print("power-compare: %s: exit %d in %d s, %s" % (run, status, time.time() - start, lines[-1] if lines else "no output"))
    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        fail("%s: no report %s" % (run, report_path))
    report = json.load(open(report_path))
    for name in checks.split(","):
        status = report.get("checks", {}).get(name, {}).get("status")
        if status != "pass":
            fail("%s: the check %s of %s did not pass (%s)" % (run, name, report_path, status))
    for goal in report.get("checks", {}).get("goals", {}).get("items", []):
        print("power-compare: %s: goal %s: %s, %s" % (run, goal.get("name"), goal.get("status"), goal.get("text")))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail("%s: the power check did not pass (%s)" % (run, check and check.get("status")))
    for note in check.get("notes", []):
        print("power-compare: %s: note: %s" % (run, note))
    figures = figure_values(report, check)
    try:
        total, macro = float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError):
        fail("%s: %s holds no power_mw and macro_power_mw" % (run, report_path))
    print("power-compare: %s: %.3f mW in all, %.3f mW in macros, %.3f mW in standard cells" % (
        run, total, macro, total - macro))
    return total - macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--higher", default="test=virus", help="the run that must draw more")
    parser.add_argument("--lower", default="test=workload")
    parser.add_argument("--lower-config", help="configuration of the lower run, by default --config")
    parser.add_argument("--lower-checks", default="power", help="checks of the lower run, all of which must pass")
    parser.add_argument("--higher-report", help="sign-off report folder whose power check is the higher run's")
    parser.add_argument("--out", required=True, help="folder of the runs' power_NAME reports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the runs' last reports")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail("missing configuration %s" % args.config)
    os.makedirs(args.work, exist_ok=True)
    lower_config = args.lower_config or args.config
    if not os.path.isfile(lower_config):
        fail("missing configuration %s" % lower_config)
    powers = {}
    out = os.path.join(args.out, "power_%s" % run_name(args.lower))
    powers[args.lower] = cell_power(lower_config, args.lower, out, args.work, args.reuse, args.lower_checks)
    if args.higher_report:
        print("power-compare: %s: taken from the sign-off run in %s" % (args.higher, args.higher_report))
        powers[args.higher] = cell_power(args.config, args.higher, args.higher_report, args.work, True)
    else:
        out = os.path.join(args.out, "power_%s" % run_name(args.higher))
        powers[args.higher] = cell_power(args.config, args.higher, out, args.work, args.reuse)

    ratio = powers[args.higher] / powers[args.lower] if powers[args.lower] > 0 else float("inf")
    print("power-compare: %s draws %.3f mW, %s %.3f mW in standard cells (%.2f times)" % (
        args.higher, powers[args.higher], args.lower, powers[args.lower], ratio))
    if powers[args.higher] <= powers[args.lower]:
        fail("%s does not draw more standard-cell power than %s" % (args.higher, args.lower))
    print("power-compare: PASS")


if __name__ == "__main__":
    main()
