#!/usr/bin/env python3
"""Wire demand of a global route by region of the L, from its route guides."""

import argparse
import collections
import re

# Preferred direction and track pitch in um of the signal layers
LAYERS = {"M2": ("x", 0.036), "M3": ("y", 0.036), "M4": ("x", 0.048), "M5": ("y", 0.048),
          "M6": ("x", 0.064), "M7": ("y", 0.064)}


def read_guides(path, dbu):
    """Yield (layer, x0, y0, x1, y1) in um for every guide box of every net."""
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in LAYERS:
            x0, y0, x1, y1 = (int(word) / dbu for word in words[:4])
            yield words[4], x0, y0, x1, y1


def region_of(x, y, args):
    """Name of the region that holds a point: the bank row, or a quadrant split at the box's centre lines."""
    if y < args.bank_top:
        return "bank row"
    half = args.die / 2.0
    if x < half:
        return "northwest" if y >= half else "southwest"
    return "northeast" if y >= half else "southeast"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="guide file of global_route -guide_file")
    parser.add_argument("--die", type=float, required=True, help="side of the bounding box in um")
    parser.add_argument("--notch", type=float, required=True, help="side of the northeast notch in um")
    parser.add_argument("--bank-top", type=float, required=True, help="top of the bank row in um")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    # Count the gcells that each wire crosses along its layer, by region
    # A guide box one gcell long is a pin's or a via's and carries no wire along the layer.
    demand = collections.defaultdict(float)
    boxes = 0
    for layer, x0, y0, x1, y1 in read_guides(args.guides, args.dbu):
        boxes += 1
        axis = LAYERS[layer][0]
        length = (x1 - x0) if axis == "x" else (y1 - y0)
        cells = int(round(length / args.gcell))
        if cells < 2:
            continue
        for k in range(cells):
            if axis == "x":
                x, y = x0 + (k + 0.5) * args.gcell, (y0 + y1) / 2.0
            else:
                x, y = (x0 + x1) / 2.0, y0 + (k + 0.5) * args.gcell
            demand[(region_of(x, y, args), layer)] += 1
    if boxes == 0:
        raise SystemExit("route regions: no guide boxes in %s" % args.guides)

    # Supply of each region: gcells inside the L times the layer's tracks across a gcell
    inner = args.die - args.notch
    area = collections.Counter()
    steps = int(args.die / args.gcell)
    for i in range(steps):
        for j in range(steps):
            x, y = (i + 0.5) * args.gcell, (j + 0.5) * args.gcell
            if x >= inner and y >= inner:
                continue
            area[region_of(x, y, args)] += 1

    print("route regions: %d guide boxes, gcell %.2f um, die %.3f um, notch %.2f um" % (
        boxes, args.gcell, args.die, args.notch))
    print("%-10s %9s " % ("region", "um2") + " ".join("%6s" % layer for layer in LAYERS) + "   M2-M7")
    for region in ("northwest", "southwest", "southeast", "northeast", "bank row"):
        if not area[region]:
            continue
        shares = []
        used = supplied = 0.0
        for layer, (axis, pitch) in LAYERS.items():
            tracks = args.gcell / pitch
            shares.append(100.0 * demand[(region, layer)] / (area[region] * tracks))
            used += demand[(region, layer)]
            supplied += area[region] * tracks
        print("%-10s %9.0f " % (region, area[region] * args.gcell ** 2) +
              " ".join("%5.1f%%" % share for share in shares) + "  %5.1f%%" % (100.0 * used / supplied))


if __name__ == "__main__":
    main()
