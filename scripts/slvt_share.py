#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout."""

import argparse
import os
import re
import sys

from layout_files import lef_paths, read_settings


def fail(message):
    print("slvt-share: %s" % message)
    print("slvt-share: FAIL")
    sys.exit(1)


def lef_classes(paths):
    classes = {}
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and words[:2] == ["END", name]:
                name = None
    return classes, sizes


def components(path):
    """Master of every component in the DEF."""
    masters = []
    inside = False
    expected = None
    for number, line in enumerate(open(path), 1):
        if not inside:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                inside = True
                expected = int(match.group(1))
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if match:
            masters.append(match.group(2))
        elif not line.strip().startswith("+") and line.strip() not in ("", ";"):
            fail("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if expected is None or len(masters) != expected:
        fail("%s: read %d components, the DEF states %s" % (path, len(masters), expected))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit-pct", type=float, default=35.0)
    args = parser.parse_args()
    if not os.path.isfile(args.def_path):
        fail("missing layout %s" % args.def_path)

    # Classes of the masters from the LEF files that the layout was made with
    settings = read_settings()
    classes, sizes = lef_classes(lef_paths(settings))
    masters = components(args.def_path)
    print("slvt-share: %d components in %s" % (len(masters), args.def_path))

    # Count standard cells; taps, fill and decap (CORE WELLTAP and CORE SPACER) and macros stay out
    counted = {"cells": 0, "slvt": 0, "lvt": 0, "area": 0.0, "slvt_area": 0.0}
    left_out = {}
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            fail("master %s is in no LEF" % master)
        if kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        counted["cells"] += 1
        counted["area"] += sizes[master]
        if master.endswith("_SL"):
            counted["slvt"] += 1
            counted["slvt_area"] += sizes[master]
        elif master.endswith("_L"):
            counted["lvt"] += 1
    for kind, count in sorted(left_out.items()):
        print("slvt-share: left out %d of class %s" % (count, kind))
    if counted["cells"] == 0:
        fail("no standard cells")
    share = 100.0 * counted["slvt"] / counted["cells"]
    area_share = 100.0 * counted["slvt_area"] / counted["area"]
    print("slvt-share: %d SLVT of %d standard cells, %.1f%% (of their area %.1f%%), limit %.1f%%" % (
        counted["slvt"], counted["cells"], share, area_share, args.limit_pct))
    lvt_share = 100.0 * counted["lvt"] / counted["cells"]
    print("slvt-share: %d LVT, %.1f%%, and %d RVT, %.1f%%" % (
        counted["lvt"], lvt_share, counted["cells"] - counted["slvt"] - counted["lvt"], 100.0 - share - lvt_share))
    if share > args.limit_pct:
        fail("the SLVT share is over the limit")
    print("slvt-share: PASS")


if __name__ == "__main__":
    main()
