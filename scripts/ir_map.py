#!/usr/bin/env python3
"""IR drop maps of both rails."""

import argparse
import csv
import math
import os
import sys
import tomllib

import numpy

from layout_files import lef_macros, number, read_settings
from picture_units import (INK, MARGIN, OUTSIDE, SIZE, PictureError, draw_frame, draw_outline, drawing_scale, fail,
                           hex_colour, l_mask, pixel_box, read_layout, write_png)

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Yellow to dark red, low drop to high
COLOURS = ["#ffffcc", "#fed976", "#fd8d3c", "#e31a1c", "#800026"]
NO_DATA = "#e8e8e8"


def read_voltages(path, rail):
    """Instance, x, y and voltage of every row of a voltage file."""
    if not os.path.isfile(path):
        fail("missing voltage file %s" % path)
    names = []
    values = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail("%s: header %s, expected %s" % (path, header, HEADER))
        for row in rows:
            line = rows.line_num
            if len(row) != len(HEADER):
                fail("%s:%d: %d fields, expected %d: %s" % (path, line, len(row), len(HEADER), ",".join(row)))
            if row[1] != rail:
                fail("%s:%d: terminal %s, expected %s" % (path, line, row[1], rail))
            try:
                values.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail("%s:%d: unparsed numbers: %s" % (path, line, ",".join(row)))
            names.append(row[0])
    if not values:
        fail("%s: no points for %s" % (path, rail))
    # A file cut inside its last line can still parse, with a shortened voltage
    with open(path, "rb") as handle:
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            fail("%s:%d: the last line has no line end, so the file is cut short" % (path, line))
    return names, numpy.array(values)


def read_bumps(path, settings):
    """Bump centres of each rail, grouped from the feed points of the sign-off's sources."""
    if not os.path.isfile(path):
        fail("missing bump sources %s" % path)
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail("%s: no [power] sources: %s" % (path, error))
    pitch, offset = number(settings, "bump_pitch"), number(settings, "bump_offset")
    bumps = {}
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            fail("%s: no feed points for %s" % (path, rail))
        sites = set()
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail("%s: feed point %s is not [layer, x, y]" % (path, point))
            sites.add((round((point[1] - offset) / pitch), round((point[2] - offset) / pitch)))
        bumps[rail] = sorted((offset + i * pitch, offset + j * pitch) for i, j in sites)
    return bumps


def read_limit(path):
    if not os.path.isfile(path):
        fail("missing limits %s" % path)
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail("%s: no [limits] ir_drop_pct: %s" % (path, error))


def region(x, y, settings, bank_top, bank_left):
    """Name of the part of the L that holds a point."""
    inner_x = number(settings, "die_width") - number(settings, "notch_width")
    inner_y = number(settings, "die_height") - number(settings, "notch_height")
    if y < bank_top:
        return "bank row" if x >= bank_left else "southwest corner"
    if y >= inner_y:
        return "west arm"
    if x >= inner_x:
        return "east arm, above the banks"
    return "centre of the L, above the banks"


def colour_map(values):
    anchors = numpy.array([hex_colour(colour) for colour in COLOURS], dtype=float)
    position = numpy.clip(values, 0, 1) * (len(anchors) - 1)
    low = numpy.minimum(position.astype(int), len(anchors) - 2)
    part = (position - low)[..., None]
    return anchors[low] * (1 - part) + anchors[low + 1] * part


def neighbour_sum(values):
    """Sum over each pixel and its eight neighbours."""
    padded = numpy.pad(values, 1)
    return sum(padded[1 + dy:SIZE + 1 + dy, 1 + dx:SIZE + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))


def drop_image(rail, result, die, banks, bumps, pad, top_mv, summary, scale, height):
    """Mean drop of the points in each pixel, each bank at its own node's drop, bumps as squares."""
    drop, points = result["drop"], result["points"]
    columns = numpy.floor(MARGIN + points[:, 0] * scale).astype(int)
    rows = numpy.floor(MARGIN + (height - points[:, 1]) * scale).astype(int)
    keep = (rows >= 0) & (rows < SIZE) & (columns >= 0) & (columns < SIZE)
    if not keep.all():
        fail("%s: %d points lie off the outline" % (rail, (~keep).sum()))
    index = rows * SIZE + columns
    total = numpy.bincount(index, weights=drop, minlength=SIZE * SIZE).reshape(SIZE, SIZE)
    count = numpy.bincount(index, minlength=SIZE * SIZE).reshape(SIZE, SIZE).astype(float)

    # Fill single empty pixels from their neighbours
    inside = l_mask(die, scale, height)
    for _ in range(2):
        empty = inside & (count == 0)
        if not empty.any():
            break
        near_total = neighbour_sum(total)
        near_count = neighbour_sum(count)
        fill = empty & (near_count > 0)
        total[fill] = near_total[fill] / near_count[fill]
        count[fill] = 1
    mean = total / numpy.maximum(count, 1)
    image = colour_map(mean / top_mv)
    image[inside & (count == 0)] = hex_colour(NO_DATA)
    image[~inside] = hex_colour(OUTSIDE)

    # Banks, bumps and the worst point
    for name, box in banks.items():
        top, bottom, left, right = pixel_box(box, scale, height)
        image[top:bottom, left:right] = colour_map(result["banks"][name] / top_mv)
        draw_frame(image, top, bottom, left, right, hex_colour(INK))
    draw_outline(image, die, scale, height, hex_colour(INK))
    for other in RAILS:
        for x, y in bumps[other]:
            top, bottom, left, right = pixel_box((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), scale, height)
            if other == rail:
                draw_frame(image, top, bottom, left, right, hex_colour(INK), 3)
            else:
                for offset in range(0, right - left, 6):
                    image[top, left + offset:min(left + offset + 3, right)] = hex_colour(INK)
                    image[bottom - 1, left + offset:min(left + offset + 3, right)] = hex_colour(INK)
                for offset in range(0, bottom - top, 6):
                    image[top + offset:min(top + offset + 3, bottom), left] = hex_colour(INK)
                    image[top + offset:min(top + offset + 3, bottom), right - 1] = hex_colour(INK)
    worst_row = int(MARGIN + (height - result["y"]) * scale)
    worst_column = int(MARGIN + result["x"] * scale)
    draw_cross(image, worst_row, worst_column)

    # Colour bar and figures in the notch
    notch_left = MARGIN + int(max(x for x, y in die if y == height) * scale)
    annotations = [(notch_left + 14, 30, 15, "%s static drop, power virus" % rail)]
    bar_top, bar_bottom = 48, 248
    bar_left = notch_left + 14
    levels = numpy.linspace(1, 0, bar_bottom - bar_top)[:, None]
    image[bar_top:bar_bottom, bar_left:bar_left + 18] = colour_map(numpy.repeat(levels, 18, axis=1))
    draw_frame(image, bar_top, bar_bottom, bar_left, bar_left + 18, hex_colour(INK))
    step = 2 if top_mv <= 20 else 5
    tick = 0
    while tick <= top_mv + 1e-9:
        row = int(round(bar_bottom - 1 - tick / top_mv * (bar_bottom - bar_top - 1)))
        image[row, bar_left + 18:bar_left + 24] = hex_colour(INK)
        annotations.append((bar_left + 28, row + 5, 12, "%g mV" % tick))
        tick += step
    text_left = notch_left + 110
    for position, line in enumerate(summary):
        annotations.append((text_left, 62 + 18 * position, 12, line))
    key_row = 200
    draw_frame(image, key_row, key_row + 14, text_left, text_left + 14, hex_colour(INK), 3)
    annotations.append((text_left + 22, key_row + 12, 12, "%s bump" % rail))
    for offset in range(0, 14, 6):
        image[key_row + 22, text_left + offset:text_left + offset + 3] = hex_colour(INK)
        image[key_row + 35, text_left + offset:text_left + offset + 3] = hex_colour(INK)
        image[key_row + 22 + offset:key_row + 25 + offset, text_left] = hex_colour(INK)
        image[key_row + 22 + offset:key_row + 25 + offset, text_left + 13] = hex_colour(INK)
    annotations.append((text_left + 22, key_row + 34, 12, "%s bump" % [name for name in RAILS if name != rail][0]))
    draw_cross(image, key_row + 51, text_left + 7)
    annotations.append((text_left + 22, key_row + 56, 12, "worst drop"))
    image[key_row + 66:key_row + 80, text_left:text_left + 14] = colour_map(numpy.full((14, 14), 0.5))
    draw_frame(image, key_row + 66, key_row + 80, text_left, text_left + 14, hex_colour(INK))
    annotations.append((text_left + 22, key_row + 78, 12, "bank, at its node"))
    return image, annotations


def draw_cross(image, row, column):
    """Mark a point with a white-edged cross."""
    for colour, half, thick in ((OUTSIDE, 8, 2), (INK, 7, 1)):
        image[row - thick:row + thick + 1, column - half:column + half + 1] = hex_colour(colour)
        image[row - half:row + half + 1, column - thick:column + thick + 1] = hex_colour(colour)


def draw(args):
    os.makedirs(args.work, exist_ok=True)
    settings = read_settings()
    limit_pct = read_limit(args.limits)

    # Read the layout's outline and banks, and the bumps
    print("ir-map: reading %s" % args.def_path)
    units, die, components, nets = read_layout(args.def_path, with_nets=False)
    macro = settings["macro_master"]
    width, tall = lef_macros([settings["macro_lef"]])[macro]["size"]
    banks = {}
    for name, (master, x, y, orient) in components.items():
        if master == macro:
            banks[name] = (x, y, x + width, y + tall)
    if not banks:
        fail("%s: no %s in the layout" % (args.def_path, macro))
    bank_top = max(box[3] for box in banks.values()) + number(settings, "macro_halo")
    bank_left = min(box[0] for box in banks.values()) - number(settings, "macro_halo")
    bumps = read_bumps(args.sources, settings)
    pad = number(settings, "bump_pad")
    print("ir-map: %d components, %d banks, %d VDD and %d VSS bumps" % (
        len(components), len(banks), len(bumps["VDD"]), len(bumps["VSS"])))

    # Drop of every point: VDD falls from the supply, VSS rises from 0
    results = {}
    for rail in RAILS:
        path = os.path.join(args.ir, "%s.voltage.csv" % rail)
        print("ir-map: reading %s" % path)
        names, points = read_voltages(path, rail)
        if len(names) != len(components) or not set(names) <= components.keys():
            fail("%s: %d rows, %d of them on the layout's %d components, so the file is cut short or belongs to "
                 "another layout" % (path, len(names), len(set(names) & components.keys()), len(components)))
        drop = (args.supply - points[:, 2] if rail == "VDD" else points[:, 2]) * 1000
        bank_drop = {name: drop[number] for number, name in enumerate(names) if name in banks}
        if len(bank_drop) != len(banks):
            fail("%s: %d of %d banks have a point" % (path, len(bank_drop), len(banks)))
        cells = numpy.array([name not in banks for name in names])
        worst_cell = int(numpy.flatnonzero(cells)[numpy.argmax(drop[cells])])
        worst = int(numpy.argmax(drop))
        x, y = points[worst, 0], points[worst, 1]
        nearest = min(bumps[rail], key=lambda bump: (bump[0] - x) ** 2 + (bump[1] - y) ** 2)
        results[rail] = {
            "points": points, "drop": drop, "worst": drop[worst], "mean": drop.mean(), "x": x, "y": y,
            "region": region(x, y, settings, bank_top, bank_left), "instance": names[worst].replace("\\", ""),
            "bump": nearest, "distance": ((nearest[0] - x) ** 2 + (nearest[1] - y) ** 2) ** 0.5,
            "banks": bank_drop,
        }
        result = results[rail]
        print("ir-map: %s %d points, worst drop %.2f mV (%.2f%% of %.2f V) at (%.1f, %.1f) um in the %s, at %s, "
              "%.0f um from the bump at (%g, %g)" % (
                  rail, len(names), result["worst"], result["worst"] / (10 * args.supply), args.supply, x, y,
                  result["region"], result["instance"], result["distance"], nearest[0], nearest[1]))
        cell_x, cell_y = points[worst_cell, 0], points[worst_cell, 1]
        print("ir-map: %s worst drop among standard cells %.2f mV (%.2f%%) at (%.1f, %.1f) um in the %s, at %s" % (
            rail, drop[worst_cell], drop[worst_cell] / (10 * args.supply), cell_x, cell_y,
            region(cell_x, cell_y, settings, bank_top, bank_left), names[worst_cell].replace("\\", "")))
        print("ir-map: %s banks from %.2f to %.2f mV" % (rail, min(bank_drop.values()), max(bank_drop.values())))
        print("ir-map: %s mean drop %.2f mV (%.2f%%)" % (rail, result["mean"], result["mean"] / (10 * args.supply)))

    # One colour scale for both rails, from 0 to the worst drop rounded up to 2 mV
    limit_mv = limit_pct * args.supply * 10
    top_mv = 2 * math.ceil(max(result["worst"] for result in results.values()) / 2 + 1e-9)
    scale, height = drawing_scale(die)
    for rail in RAILS:
        result = results[rail]
        summary = [
            "worst %.1f mV, %.2f%%" % (result["worst"], result["worst"] / (10 * args.supply)),
            "at (%.0f, %.0f) um" % (result["x"], result["y"]),
            result["region"].split(",")[0],
            "mean %.1f mV, %.2f%%" % (result["mean"], result["mean"] / (10 * args.supply)),
            "budget %.1f mV, %.1f%%" % (limit_mv, limit_pct),
        ]
        image, annotations = drop_image(rail, result, die, banks, bumps, pad, top_mv, summary, scale, height)
        output = os.path.join(args.output_dir, "ir_%s.png" % rail.lower())
        write_png(image, args.work, output, annotations, args.convert)
        print("ir-map: wrote %s" % output)
    print("ir-map: done")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout that the drop analysis ran on")
    parser.add_argument("--ir", required=True, help="folder of the sign-off's VDD and VSS voltage files")
    parser.add_argument("--sources", required=True, help="bump feed points of the sign-off configuration")
    parser.add_argument("--limits", required=True, help="sign-off limits with the drop budget")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--convert", default="convert")
    args = parser.parse_args()
    try:
        draw(args)
    except PictureError as error:
        print("ir-map: %s" % error)
        print("ir-map: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
