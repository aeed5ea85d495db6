#!/usr/bin/env python3
"""Design description of a speed grade."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk at the grade")
    parser.add_argument("--check", action="store_true", help="compare with the output instead of writing it")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    # Set the core clock's period, and nothing else
    design = json.load(open(args.source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("design grade: %s has %d entries for clk" % (args.source, len(clocks)))
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    # Write the grade's description, or check the committed one
    if args.check:
        try:
            committed = open(args.output).read()
        except OSError as error:
            sys.exit("design grade: FAIL: %s" % error)
        if committed != text:
            sys.exit("design grade: FAIL: %s is not %s at clk %.3f ns; run make design-grades" %
                     (args.output, args.source, args.period_ns))
        print("design grade: %s equals %s at clk %.3f ns" % (args.output, args.source, args.period_ns))
    else:
        open(args.output, "w").write(text)
        print("design grade: wrote %s from %s at clk %.3f ns" % (args.output, args.source, args.period_ns))


if __name__ == "__main__":
    main()
