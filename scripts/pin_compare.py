#!/usr/bin/env python3
"""Compare a derivative's pin order with the block's: sides, order, and notch pins from the inner corner."""

import argparse
import csv
import sys


def fail(message):
    print("pin-compare: %s" % message)
    print("pin-compare: FAIL")
    sys.exit(1)


def read_pins(path):
    """{port: (side, order, x, y)} from a pin order file."""
    pins = {}
    try:
        rows = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail(str(error))
    for row in csv.DictReader(rows):
        pins[row["port"]] = (row["side"], int(row["order"] or 0), float(row["x_um"]), float(row["y_um"]))
    if not pins:
        fail("no pins in %s" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the block's pin order")
    parser.add_argument("--pins", required=True, help="the derivative's pin order")
    parser.add_argument("--reference-corner", type=float, required=True, help="notch inner corner of the block, x = y in um")
    parser.add_argument("--corner", type=float, required=True, help="notch inner corner of the derivative, x = y in um")
    parser.add_argument("--tolerance-um", type=float, default=0.0005)
    args = parser.parse_args()

    reference = read_pins(args.reference)
    pins = read_pins(args.pins)
    print("pin-compare: %d pins in %s, %d in %s" % (len(reference), args.reference, len(pins), args.pins))

    # Same ports on the same sides in the same order
    problems = []
    for port in sorted(set(reference) ^ set(pins)):
        problems.append("%s is in one pin order only" % port)
    sides = {}
    for port in sorted(set(reference) & set(pins)):
        side, order, x, y = pins[port]
        reference_side, reference_order, reference_x, reference_y = reference[port]
        if (side, order) != (reference_side, reference_order):
            problems.append("%s: %s %d, the block has %s %d" % (port, side, order, reference_side, reference_order))
            continue
        sides[side] = sides.get(side, 0) + 1

        # Notch pins keep their offsets from the inner corner
        if side.startswith("notch"):
            dx = (x - args.corner) - (reference_x - args.reference_corner)
            dy = (y - args.corner) - (reference_y - args.reference_corner)
            if abs(dx) > args.tolerance_um or abs(dy) > args.tolerance_um:
                problems.append("%s: offset from the inner corner differs by %.3f, %.3f um" % (port, dx, dy))
    for side, count in sorted(sides.items()):
        print("pin-compare: %s: %d pins in the block's order" % (side, count))
    for problem in problems[:20]:
        print("pin-compare: %s" % problem)
    if problems:
        fail("%d differences" % len(problems))
    print("pin-compare: PASS")


if __name__ == "__main__":
    main()
