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


def cell_power(config, run, out, work, reuse):
    """Total, macro and standard-cell power in mW of one run's power check."""
    if not reuse:
        log = os.path.join(work, "%s.log" % run_name(run))
        command = ["signoff", "run", config, "--only", "power", "--out", out, "-D", "power_run=%s" % run]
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
    parser.add_argument("--out", required=True, help="folder of the runs' power_NAME reports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the runs' last reports")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        fail("missing configuration %s" % args.config)
    os.makedirs(args.work, exist_ok=True)
    powers = {}
    for run in (args.lower, args.higher):
        out = os.path.join(args.out, "power_%s" % run_name(run))
        powers[run] = cell_power(args.config, run, out, args.work, args.reuse)

    ratio = powers[args.higher] / powers[args.lower] if powers[args.lower] > 0 else float("inf")
    print("power-compare: %s draws %.3f mW, %s %.3f mW in standard cells (%.2f times)" % (
        args.higher, powers[args.higher], args.lower, powers[args.lower], ratio))
    if powers[args.higher] <= powers[args.lower]:
        fail("%s does not draw more standard-cell power than %s" % (args.higher, args.lower))
    print("power-compare: PASS")


if __name__ == "__main__":
    main()
