#!/usr/bin/env python3
"""Setup endpoints of a stage by unit, register group and slack band."""

import argparse
import collections
import re
import sys

BANDS = [-1e9, -100, -50, -25, 0, 25, 50, 100, 1e9]
PORT_CLASSES = ("rd_", "rq_", "wr_", "ring_in_", "ring_out_", "scan_")


def group_of(pin):
    """Unit and register group of a pin, or the port class."""
    name = pin.split("/")[0]
    if "." not in name and "$" not in name:
        for prefix in PORT_CLASSES:
            if name.startswith(prefix):
                return "port " + prefix
        return "port " + re.sub(r"\[.*", "", name)
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    # Read the endpoints
    pairs = collections.defaultdict(lambda: [0, 1e9])
    ends = collections.defaultdict(lambda: [0, 1e9])
    slacks = []
    unread = 0
    for line in open(args.summary):
        fields = line.split()
        if not fields or fields[0] in ("Startpoint",) or line.startswith("---"):
            continue
        try:
            slack = float(fields[-1])
        except ValueError:
            unread += 1
            continue
        tokens = [field for field in fields[:-1] if not field.startswith("(")]
        if len(tokens) != 2:
            unread += 1
            continue
        start, end = tokens
        slacks.append(slack)
        key = (group_of(start), group_of(end))
        pairs[key][0] += 1
        pairs[key][1] = min(pairs[key][1], slack)
        ends[group_of(end)][0] += 1
        ends[group_of(end)][1] = min(ends[group_of(end)][1], slack)
    if unread or not slacks:
        sys.exit("timing summary: FAIL: %d unread lines, %d endpoints" % (unread, len(slacks)))

    # Print the bands
    print("endpoints by setup slack (ps), %d in all" % len(slacks))
    for low, high in zip(BANDS, BANDS[1:]):
        count = sum(1 for slack in slacks if low <= slack < high)
        print("  %-22s %6d" % ("%s to %s" % ("" if low < -1e8 else low, "" if high > 1e8 else high), count))

    # Print the worst groups
    print("worst start and end groups")
    for (start, end), (count, worst) in sorted(pairs.items(), key=lambda item: item[1][1])[:args.top]:
        print("  %8.1f %6d  %s -> %s" % (worst, count, start, end))
    print("worst end groups")
    for end, (count, worst) in sorted(ends.items(), key=lambda item: item[1][1])[:args.top]:
        print("  %8.1f %6d  %s" % (worst, count, end))


if __name__ == "__main__":
    main()
