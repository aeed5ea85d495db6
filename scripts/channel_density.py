#!/usr/bin/env python3
"""Cell density in the banks' pin channels of a placed layout, with the flops and hold cells there."""

import argparse

from layout_files import Def, lef_macros, lef_paths, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    args = parser.parse_args()

    settings = read_settings()
    macros = lef_macros(lef_paths(settings))
    layout = Def(args.def_path)
    print("channel density: reading %s" % args.def_path)

    # Banks by x, and the channel between the two banks of each pair
    banks = []
    for name, (master, status, location, orient) in layout.components.items():
        if master == settings["macro_master"]:
            width, height = macros[master]["size"]
            banks.append((location[0], location[1], location[0] + width, location[1] + height))
    if len(banks) != int(settings["macro_count"]):
        raise SystemExit("channel density: %d banks, expected %s" % (len(banks), settings["macro_count"]))
    banks.sort()
    channels = [(west[2], west[1], east[0], max(west[3], east[3]))
                for west, east in zip(banks, banks[1:]) if east[0] > west[2] + 1.0]

    # Sum the area of the cells whose centre lies in each channel
    print("%-26s %8s %8s %6s %6s %6s" % ("channel (um)", "um2", "cells", "share", "flops", "hold"))
    for x0, y0, x1, y1 in channels:
        used = cells = flops = holds = 0
        for name, (master, status, location, orient) in layout.components.items():
            if location is None or master not in macros or master.startswith("FILL") or master.startswith("TAP"):
                continue
            width, height = macros[master]["size"]
            x, y = location[0] + width / 2, location[1] + height / 2
            if x0 <= x < x1 and y0 <= y < y1:
                used += width * height
                cells += 1
                flops += master.startswith(("SDF", "DFF"))
                holds += name.startswith("hold")
        area = (x1 - x0) * (y1 - y0)
        print("%-26s %8.1f %8d %5.1f%% %6d %6d" % ("%.2f-%.2f x %.2f-%.2f" % (x0, x1, y0, y1), area, cells,
                                                   100.0 * used / area, flops, holds))


if __name__ == "__main__":
    main()
