#!/usr/bin/env python3
"""Derive the L outline from the synthesized area and print the settings that give it."""

import argparse
import math

from layout_files import cell_area, lef_macros, lef_paths, netlist_cells, number, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--step", type=float, default=0.5, help="grid of the die width in um")
    args = parser.parse_args()

    settings = read_settings()
    print("outline: reading %s" % args.netlist)
    macros = lef_macros(lef_paths(settings))
    cells, macro = cell_area(netlist_cells(args.netlist), macros, settings)
    target = number(settings, "target_utilization")

    # Size the L so that cells and macros fill the target share of it
    # The 16 KB block's notch is a quarter of the bounding box, half its width by half its height.
    # A derivative with an outline anchor keeps the notch and moves the box from the anchor in
    # whole steps.
    l_area = (cells + macro) / target
    if "outline_anchor" in settings:
        notch = number(settings, "notch_width")
        side = math.sqrt(l_area + notch * notch)
        anchor = number(settings, "outline_anchor")
        step = number(settings, "outline_step")
        width = round(anchor - math.floor(round((anchor - side) / step, 6)) * step, 3)
    else:
        side = math.sqrt(l_area / 0.75)
        width = math.ceil(side / args.step) * args.step
        notch = width / 2.0
    actual = width * width - notch * notch

    print("outline: standard cells %.1f um2 (flops at their scan twins), macros %.1f um2" % (cells, macro))
    print("outline: L area for %.0f%% is %.1f um2, bounding box side %.2f um" % (100 * target, l_area, side))
    print("outline: now %s by %s um, utilization %.1f%%" % (
        settings["die_width"], settings["die_height"],
        100 * (cells + macro) / (number(settings, "die_width") * number(settings, "die_height")
                                 - number(settings, "notch_width") * number(settings, "notch_height"))))
    print("outline: with %.2f by %.2f um, utilization %.1f%%" % (width, width, 100 * (cells + macro) / actual))
    print("set die_width %g" % width)
    print("set die_height %g" % width)
    print("set notch_width %g" % notch)
    print("set notch_height %g" % notch)


if __name__ == "__main__":
    main()
