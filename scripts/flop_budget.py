#!/usr/bin/env python3
"""Register budget of one cycle from the scan flop's Liberty tables."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Each (name, body) of the groups of one kind directly in text."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        found.append((match.group(1), block_at(text, match.start())))
    return found


def numbers(body, key):
    match = re.search(key + r"\s*\(([^;]*)\);", body, re.S)
    if not match:
        raise ValueError("no %s" % key)
    return [float(value) for value in re.findall(r"[-0-9.eE]+", match.group(1).replace("\\", " "))]


def table(body):
    rows = numbers(body, "index_1")
    columns = numbers(body, "index_2")
    values = numbers(body, "values")
    if len(values) != len(rows) * len(columns):
        raise ValueError("table of %d values for %d by %d" % (len(values), len(rows), len(columns)))
    return rows, columns, [values[row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]


def bracket(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index
    return len(axis) - 2


def lookup(body, first, second):
    rows, columns, values = table(body)
    row = bracket(rows, first)
    column = bracket(columns, second)
    row_share = (first - rows[row]) / (rows[row + 1] - rows[row])
    column_share = (second - columns[column]) / (columns[column + 1] - columns[column])
    low = values[row][column] * (1 - column_share) + values[row][column + 1] * column_share
    high = values[row + 1][column] * (1 - column_share) + values[row + 1][column + 1] * column_share
    return low * (1 - row_share) + high * row_share


def timing_of(pin_body, kind, related="CLK"):
    for _, body in groups(pin_body, "timing"):
        if re.search(r"timing_type\s*:\s*\"?%s\"?\s*;" % kind, body) and \
                re.search(r"related_pin\s*:\s*\"%s\"" % related, body):
            return body
    raise ValueError("no %s timing from %s" % (kind, related))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock-slew", type=float, required=True, help="ps at the clock pin")
    parser.add_argument("--data-slew", type=float, default=40.0, help="ps at the D pin")
    parser.add_argument("--load", type=float, default=2.88, help="fF on QN")
    parser.add_argument("--period", type=float, default=1000.0)
    parser.add_argument("--uncertainty", type=float, default=30.0)
    parser.add_argument("--ocv", type=float, default=15.0, help="clock OCV allowance, ps")
    parser.add_argument("--derate", type=float, default=1.05)
    args = parser.parse_args()

    text = read_text(args.liberty)
    cells = dict(groups(text, "cell"))
    if args.cell not in cells:
        print("flop-budget: %s not in %s" % (args.cell, args.liberty))
        return 1
    pins = dict(groups(cells[args.cell], "pin"))
    for name in ("QN", "D"):
        if name not in pins:
            print("flop-budget: %s has no pin %s" % (args.cell, name))
            return 1

    # Clock to QN, the later edge
    arc = timing_of(pins["QN"], "rising_edge")
    clock_to_output = max(lookup(body, args.clock_slew, args.load)
                          for kind in ("cell_rise", "cell_fall")
                          for _, body in groups(arc, kind))

    # Setup of D, the larger edge
    check = timing_of(pins["D"], "setup_rising")
    setup = max(lookup(body, args.data_slew, args.clock_slew)
                for kind in ("rise_constraint", "fall_constraint")
                for _, body in groups(check, kind))

    derated = clock_to_output * args.derate
    left = args.period - args.uncertainty - args.ocv - derated - setup
    print("flop-budget: %s, clock slew %.1f ps, data slew %.1f ps, load %.2f fF"
          % (args.cell, args.clock_slew, args.data_slew, args.load))
    print("flop-budget: clock to QN %.1f ps, %.1f ps under the late derate" % (clock_to_output, derated))
    print("flop-budget: setup %.1f ps" % setup)
    print("flop-budget: left for logic and wires under the late derate %.1f ps, about %.0f ps at library delay"
          % (left, left / args.derate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
