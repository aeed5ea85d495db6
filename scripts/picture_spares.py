#!/usr/bin/env python3
"""Spare islands over the routed layout."""

import os
import re
import time

import numpy

from layout_files import lef_macros, lef_paths, read_settings
from picture_units import (EMPTY, INK, MARGIN, OUTSIDE, SIZE, SUPERSAMPLE, draw_frame, draw_legend,
                           draw_outline, drawing_scale, fail, hex_colour, l_mask, picture_main, pixel_box, read_layout,
                           write_png)
from slvt_share import lef_classes

CELLS = "#b4b4b4"
BANKS = "#d8cbb8"
SPARE_GATES = "#d62728"
SPARE_FLOPS = "#1f5fbf"
SPARE_USED = "#2ca02c"
SPARE = re.compile(r"^spare_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_low$")


def used_islands(path):
    """Islands with a spare pin on a net other than its tie net and the clock."""
    used = set()
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not section or not words:
                continue
            if words[0] == "-":
                net = words[1]
            if net is None:
                continue
            head = line.split(" + ", 1)[0]
            if not TIE_NET.match(net) and not net.startswith("clknet"):
                for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    match = SPARE.match(inst)
                    if match:
                        used.add(int(match.group(1)))
            if " + " in line or words[0] == "+":
                net = None
    return used


def draw(args):
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # Read cell sizes and the layout
    settings = read_settings()
    paths = lef_paths(settings)
    sizes = {name: macro["size"] for name, macro in lef_macros(paths).items()}
    classes, _ = lef_classes(paths)
    print("picture-spares: reading %s" % args.def_path)
    units, die, components, _ = read_layout(args.def_path, with_nets=False)

    # Paint logic cells and banks, leave out fill and taps
    scale, height = drawing_scale(die)
    fine = SIZE * SUPERSAMPLE
    covered = numpy.zeros((fine, fine), dtype=bool)
    banks = []
    islands = {}
    for name, (master, x, y, orient) in components.items():
        kind = classes.get(master)
        if kind is None or master not in sizes:
            fail("master %s of %s is in no LEF" % (master, name))
        if kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"):
            continue
        width, tall = sizes[master]
        box = (x, y, x + width, y + tall)
        if kind == "BLOCK":
            banks.append(box)
            continue
        match = SPARE.match(name)
        if match:
            islands.setdefault(int(match.group(1)), []).append(box)
        top, bottom, left, right = pixel_box(box, scale, height, SUPERSAMPLE)
        covered[top:max(bottom, top + 1), left:max(right, left + 1)] = True
    if not islands:
        fail("no spare cell in %s" % args.def_path)
    print("picture-spares: %d components, %d spare islands" % (len(components), len(islands)))

    fill = covered.reshape(SIZE, SUPERSAMPLE, SIZE, SUPERSAMPLE).mean(axis=(1, 3))[:, :, None]
    image = fill * numpy.array(hex_colour(CELLS), dtype=float) + (1 - fill) * numpy.array(hex_colour(EMPTY), dtype=float)
    image[~l_mask(die, scale, height)] = hex_colour(OUTSIDE)
    for box in banks:
        top, bottom, left, right = pixel_box(box, scale, height)
        image[top:bottom, left:right] = hex_colour(BANKS)
        draw_frame(image, top, bottom, left, right, hex_colour(INK))
    draw_outline(image, die, scale, height, hex_colour(INK))

    # Mark each island, gates and flop side by side, and the islands that a fix has used
    used = used_islands(args.def_path)
    print("picture-spares: %d islands with spares in use" % len(used))
    for island, members in islands.items():
        x0 = min(box[0] for box in members)
        y0 = min(box[1] for box in members)
        x1 = max(box[2] for box in members)
        y1 = max(box[3] for box in members)
        top, bottom, left, right = pixel_box((x0, y0, x1, y1), scale, height)
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        image[middle_y - 4:middle_y + 5, middle_x - 5:middle_x] = hex_colour(SPARE_FLOPS)
        image[middle_y - 4:middle_y + 5, middle_x:middle_x + 6] = hex_colour(SPARE_GATES)
        draw_frame(image, middle_y - 5, middle_y + 6, middle_x - 6, middle_x + 7, hex_colour(INK))
        if island in used:
            draw_frame(image, middle_y - 7, middle_y + 8, middle_x - 8, middle_x + 9, hex_colour(SPARE_USED))
            draw_frame(image, middle_y - 6, middle_y + 7, middle_x - 7, middle_x + 8, hex_colour(SPARE_USED))

    # Legend in the notch and a scale bar of 50 um
    entries = [("spare gates", SPARE_GATES), ("spare flop", SPARE_FLOPS), ("placed cells", CELLS), ("banks", BANKS)]
    if used:
        entries.insert(2, ("island in use", SPARE_USED))
    annotations, notch_left, row = draw_legend(image, die, scale, height, "brunig_lcm spare islands", entries)
    annotations.append((notch_left + 14, row + 30, 12, "%d islands, %d in use" % (len(islands), len(used))))
    write_png(image, args.work, args.output, annotations, args.convert)
    print("picture-spares: wrote %s (%.0f s)" % (args.output, time.time() - start))


def main():
    picture_main("picture-spares", draw, __doc__)


if __name__ == "__main__":
    main()
