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
SPARE = re.compile(r"^spare_(\d+)_")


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

    # Mark each island, gates and flop side by side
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

    # Legend in the notch and a scale bar of 50 um
    entries = [("spare gates", SPARE_GATES), ("spare flop", SPARE_FLOPS), ("placed cells", CELLS), ("banks", BANKS)]
    annotations, notch_left, row = draw_legend(image, die, scale, height, "brunig_lcm spare islands", entries)
    annotations.append((notch_left + 14, row + 30, 12, "%d islands" % len(islands)))
    write_png(image, args.work, args.output, annotations, args.convert)
    print("picture-spares: wrote %s (%.0f s)" % (args.output, time.time() - start))


def main():
    picture_main("picture-spares", draw, __doc__)


if __name__ == "__main__":
    main()
