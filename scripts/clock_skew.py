#!/usr/bin/env python3
"""Core clock skew of a layout at the slow and fast corners."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(ROOT, "flow", "settings.tcl"))


def fail(message):
    print("clock-skew: %s" % message)
    print("clock-skew: FAIL")
    sys.exit(1)


def find_spef(folder, corner, def_path):
    """The extracted parasitics of one corner, if they are newer than the layout."""
    candidates = [path for path in glob.glob(os.path.join(folder, "*.spef"))
                  if re.search(r"(^|[^a-z])%s([^a-z]|$)" % corner.lower(), os.path.basename(path).lower())]
    if len(candidates) != 1:
        print("clock-skew: %s: %s extracted parasitics in %s" % (corner, len(candidates) or "no", folder))
        return ""
    if os.path.getmtime(candidates[0]) < os.path.getmtime(def_path):
        print("clock-skew: %s: %s is older than the layout, not used" % (corner, candidates[0]))
        return ""
    return candidates[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of the sign-off's extracted SPEF")
    parser.add_argument("--limit-ps", type=float, default=80.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    for path in (args.def_path, args.sdc):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    os.makedirs(args.work, exist_ok=True)

    # One session a corner, side by side
    runs = {}
    for corner in ("SS", "FF"):
        spef = find_spef(args.parasitics, corner, args.def_path)
        environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"), FLOW_SETTINGS=SETTINGS, SKEW_CORNER=corner,
                           SKEW_DEF=os.path.abspath(args.def_path), SKEW_SPEF=spef and os.path.abspath(spef),
                           SDC_FILE=os.path.abspath(args.sdc))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = os.path.join(args.work, "%s.log" % corner.lower())
        print("clock-skew: %s: %s with %s (log %s)" % (
            corner, args.def_path, spef or "parasitics estimated from placement", log))
        runs[corner] = (subprocess.Popen([args.openroad, "-exit", os.path.join(ROOT, "scripts", "clock_skew.tcl")],
                                         stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=ROOT, env=environment), log)

    # Read each corner's spread
    problems = []
    for corner, (process, log) in runs.items():
        status = process.wait()
        lines = [line for line in open(log).read().splitlines() if line.startswith("clock-skew:")]
        for line in lines:
            print(line)
        result = [re.match(r"clock-skew: \w+: sinks (\d+) untimed (\d+) skew (\S+)$", line) for line in lines]
        result = [match for match in result if match]
        if status != 0 or len(result) != 1:
            problems.append("%s: the session ended with status %d and no result (log %s)" % (corner, status, log))
            continue
        sinks, untimed, skew = int(result[0].group(1)), int(result[0].group(2)), float(result[0].group(3))
        if sinks == 0 or untimed:
            problems.append("%s: %d sinks, %d of them without an arrival" % (corner, sinks, untimed))
        verdict = "over" if skew > args.limit_ps else "within"
        print("clock-skew: %s: skew %.1f ps over %d sinks, %s the limit of %.0f ps" % (
            corner, skew, sinks, verdict, args.limit_ps))
        if skew > args.limit_ps:
            problems.append("%s: skew %.1f ps" % (corner, skew))
    for problem in problems:
        print("clock-skew: %s" % problem)
    print("clock-skew: %s" % ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
