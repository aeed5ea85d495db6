#!/usr/bin/env python3
"""Placement picture by unit."""

import argparse
import os
import re
import subprocess
import sys
import time

import numpy

from layout_files import lef_macros, lef_paths, read_settings
from slvt_share import lef_classes

# Units in data-flow order: label, colour, hierarchy prefixes (indices left out)
# The longest matching prefix wins, so the read entries' data slots leave the scoreboard.
UNITS = [
    ("ports and address units", "#1f5fbf", ["u_write_port", "u_read_port", "u_write_address", "u_read_address"]),
    ("scatter network", "#19b8c9", ["u_scatter"]),
    ("switch and descriptor tables", "#8c5ad6", ["u_switch_table", "u_descriptor_table"]),
    ("banks and bank control", "#7a5230", ["g_bank", "u_bank_control"]),
    ("gather network", "#f08c00", ["u_gather"]),
    ("scoreboard control", "#d62728", ["u_scoreboard"]),
    ("read entries' data slots", "#f07ac0", ["u_scoreboard.g_entry"]),
    ("read data", "#b8b800", ["u_read_data"]),
    ("ring, register bridge, BIST", "#2ca02c", ["u_ring_node", "u_register_bridge", "u_mbist", "u_ring_reset",
                                                 "u_ring_clock_mux"]),
]
OTHER = ("other logic, clock tree, buffers", "#8c8c8c")
EMPTY = "#f2f2f2"
OUTSIDE = "#ffffff"
INK = "#202020"

# Synthesis flattens the design and keeps hierarchical names on registers only. Its own cells
# (_123_) and the ones that repair restructured (remap12) take the unit of the registers they
# are wired to, net by net. Nets with more pins than this are control fan-out and carry no unit.
LOGIC_NAME = re.compile(r"^(_\d+_|remap\d+)$")
NET_PIN_LIMIT = 12

SIZE = 600
MARGIN = 8
SUPERSAMPLE = 4


class PictureError(Exception):
    pass


def fail(message):
    raise PictureError(message)


def hex_colour(text):
    return [int(text[i:i + 2], 16) for i in (1, 3, 5)]


def statements(path, numbered):
    """Join the lines of a DEF section into statements that end with a semicolon."""
    parts = []
    for number, line in numbered:
        stripped = line.strip()
        if stripped.startswith("END "):
            if parts:
                fail("%s:%d: statement cut short by %s" % (path, number, stripped))
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(parts)
            parts = []
    fail("%s: the file ends inside a section" % path)


def net_pins(text):
    """Instances on a net's pin list, up to its first property."""
    return [instance for instance in PIN.findall(text.split("+")[0]) if instance != "PIN"]


PLACE = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")


def read_layout(path, with_nets=True):
    """Units, outline, components {name: (master, x, y, orient)} and nets [[instance, ...]] of a DEF."""
    if not os.path.isfile(path):
        fail("missing DEF %s" % path)
    units = None
    die = None
    components = {}
    nets = []
    with open(path) as handle:
        numbered = enumerate(handle, 1)
        for number, line in numbered:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                for number, statement in statements(path, numbered):
                    match = PLACE.match(statement)
                    if not match:
                        fail("%s:%d: unplaced or unparsed component: %s" % (path, number, statement[:100]))
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
                if len(components) != expected:
                    fail("%s: read %d components, the DEF states %d" % (path, len(components), expected))
                if not with_nets:
                    break
            elif words[0] == "NETS":
                # Only the pin lists are read, and a list can go on over several lines
                expected = int(words[1])
                pins = None
                for number, line in numbered:
                    stripped = line.strip()
                    if stripped.startswith("END NETS"):
                        break
                    if stripped.startswith("- "):
                        pins = net_pins(stripped[2:])
                        nets.append(pins)
                    elif pins is not None and stripped.startswith("("):
                        pins.extend(net_pins(stripped))
                    else:
                        pins = None
                    if "+" in stripped or stripped.endswith(";"):
                        pins = None
                if len(nets) != expected:
                    fail("%s: read %d nets, the DEF states %d" % (path, len(nets), expected))
                break
    if units is None or not die:
        fail("%s: no UNITS or DIEAREA" % path)
    if not components:
        fail("%s: no COMPONENTS" % path)
    if with_nets and not nets:
        fail("%s: no NETS" % path)
    return units, die, components, nets


def unit_of(name):
    """Index into UNITS by hierarchy prefix, or None."""
    path = re.sub(r"\[\d+\]", "", name.replace("\\", ""))
    best = None
    length = 0
    for index, (label, colour, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if (path == prefix or path.startswith(prefix + ".")) and len(prefix) > length:
                best = index
                length = len(prefix)
    return best


def spread_units(cells, labels, nets):
    """Give unlabelled logic cells the majority unit of their labelled neighbours, round by round."""
    index = {name: number for number, name in enumerate(cells)}
    groups = []
    for net in nets:
        members = [index[name] for name in net if name in index]
        if 1 < len(members) <= NET_PIN_LIMIT:
            groups.append(members)
    rounds = 0
    while True:
        votes = {}
        for members in groups:
            present = [labels[member] for member in members if labels[member] is not None]
            if not present:
                continue
            for member in members:
                if labels[member] is None:
                    tally = votes.setdefault(member, [0] * len(UNITS))
                    for label in present:
                        tally[label] += 1
        if not votes:
            break
        for member, tally in votes.items():
            labels[member] = max(range(len(UNITS)), key=lambda unit: (tally[unit], -unit))
        rounds += 1
    return rounds


def drawing_scale(die):
    width = max(x for x, y in die)
    height = max(y for x, y in die)
    return (SIZE - 2 * MARGIN) / max(width, height), height


def l_mask(die, scale, height):
    """Image pixels whose centres lie inside the outline."""
    rows, columns = numpy.mgrid[0:SIZE, 0:SIZE]
    x = (columns + 0.5 - MARGIN) / scale
    y = height - (rows + 0.5 - MARGIN) / scale
    return point_in_polygon(x, y, die)


def point_in_polygon(x, y, polygon):
    inside = numpy.zeros(x.shape, dtype=bool)
    count = len(polygon)
    for number in range(count):
        x1, y1 = polygon[number]
        x2, y2 = polygon[(number + 1) % count]
        if y1 == y2:
            continue
        crosses = (y1 > y) != (y2 > y)
        at = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
        inside ^= crosses & (x < at)
    return inside


def pixel_box(box, scale, height, factor=1):
    """Image rows and columns covered by a layout box in um, at factor times the image size."""
    x1, y1, x2, y2 = box
    left = int(round((MARGIN + x1 * scale) * factor))
    right = int(round((MARGIN + x2 * scale) * factor))
    top = int(round((MARGIN + (height - y2) * scale) * factor))
    bottom = int(round((MARGIN + (height - y1) * scale) * factor))
    return top, bottom, left, right


def draw_outline(image, die, scale, height, colour):
    """Draw the edges of a rectilinear polygon."""
    for number in range(len(die)):
        x1, y1 = die[number]
        x2, y2 = die[(number + 1) % len(die)]
        top, bottom, left, right = pixel_box((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), scale, height)
        image[top:bottom + 1, left:right + 1] = colour


def draw_frame(image, top, bottom, left, right, colour, width=1):
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def write_png(image, work, output, annotations, convert):
    """Save the raster as PPM and let ImageMagick add the text and write the PNG."""
    raw = os.path.join(work, os.path.basename(output) + ".ppm")
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
        handle.write(numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8).tobytes())
    command = [convert, raw, "-font", "DejaVu-Sans", "-fill", INK]
    for x, y, points, text in annotations:
        command += ["-pointsize", str(points), "-annotate", "+%d+%d" % (x, y), text]
    # A palette of 128 colours keeps the file small. Dates stay out of the PNG, so an unchanged
    # picture gives an unchanged file.
    command += ["+dither", "-colors", "128", "-strip", "-define", "png:exclude-chunks=date,time", output]
    if os.path.exists(output):
        os.remove(output)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail("cannot run %s: %s" % (convert, error))
    if result.returncode != 0 or not os.path.isfile(output):
        fail("%s failed: %s" % (convert, result.stderr.strip()))


def draw_legend(image, die, scale, height, title, entries):
    """Title, colour keys and a 50 um scale bar in the notch; returns the annotations and the next free row."""
    notch_left = MARGIN + int(max(x for x, y in die if y == height) * scale)
    annotations = [(notch_left + 14, MARGIN + 22, 15, title)]
    row = MARGIN + 40
    for label, colour in entries:
        image[row:row + 14, notch_left + 14:notch_left + 28] = hex_colour(colour)
        annotations.append((notch_left + 36, row + 12, 12, label))
        row += 21
    bar = int(round(50 * scale))
    row += 12
    image[row:row + 3, notch_left + 14:notch_left + 14 + bar] = hex_colour(INK)
    annotations.append((notch_left + 20 + bar, row + 6, 12, "50 um"))
    return annotations, notch_left, row


def picture_main(name, draw_picture, description):
    """Command line of a layout picture: a DEF in, a PNG out."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--convert", default="convert")
    args = parser.parse_args()
    try:
        draw_picture(args)
    except PictureError as error:
        print("%s: %s" % (name, error))
        print("%s: FAIL" % name)
        sys.exit(1)


def draw(args):
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # Read cell sizes and the layout
    settings = read_settings()
    paths = lef_paths(settings)
    for path in paths:
        if not os.path.isfile(path):
            fail("missing LEF %s" % path)
    sizes = {name: macro["size"] for name, macro in lef_macros(paths).items()}
    classes, _ = lef_classes(paths)
    print("picture-units: reading %s" % args.def_path)
    units, die, components, nets = read_layout(args.def_path)
    print("picture-units: %d components, %d nets (%.0f s)" % (len(components), len(nets), time.time() - start))

    # Keep logic and macros, leave out fill and taps
    cells = []
    for name, (master, x, y, orient) in components.items():
        kind = classes.get(master)
        if kind is None or master not in sizes:
            fail("master %s of %s is in no LEF" % (master, name))
        if kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"):
            continue
        cells.append(name)
    labels = [unit_of(name) for name in cells]
    named = [0] * len(UNITS)
    for label in labels:
        if label is not None:
            named[label] += 1
    for index, (label, colour, prefixes) in enumerate(UNITS):
        if named[index] == 0:
            fail("no cell of the %s (%s) in the layout" % (label, ", ".join(prefixes)))
    print("picture-units: %d cells, %d named by unit" % (len(cells), sum(named)))

    # Spread the units over the unnamed logic
    logic = [number for number, name in enumerate(cells) if labels[number] is None and LOGIC_NAME.match(name)]
    rounds = spread_units(cells, labels, nets)
    for number, name in enumerate(cells):
        if labels[number] is not None and unit_of(name) is None and not LOGIC_NAME.match(name):
            labels[number] = None
    print("picture-units: logic cells labelled by their nets in %d rounds, %d of %d" % (
        rounds, sum(1 for number in logic if labels[number] is not None), len(logic)))

    # Paint every cell into a fine grid of class numbers
    scale, height = drawing_scale(die)
    fine = SIZE * SUPERSAMPLE
    grid = numpy.full((fine, fine), -1, dtype=numpy.int8)
    area = [0.0] * (len(UNITS) + 1)
    count = [0] * (len(UNITS) + 1)
    banks = []
    for number, name in enumerate(cells):
        master, x, y, orient = components[name]
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        label = labels[number] if labels[number] is not None else len(UNITS)
        area[label] += width * tall
        count[label] += 1
        if classes[master] == "BLOCK":
            banks.append((x, y, x + width, y + tall))
        top, bottom, left, right = pixel_box((x, y, x + width, y + tall), scale, height, SUPERSAMPLE)
        grid[top:max(bottom, top + 1), left:max(right, left + 1)] = label
    for index, (label, colour, prefixes) in enumerate(UNITS):
        print("picture-units: %-32s %6d cells, %5d of them named, %6.0f um2" % (
            label, count[index], named[index], area[index]))
    print("picture-units: %-32s %6d cells, %18s %6.0f um2" % (OTHER[0], count[-1], "", area[-1]))

    # Colour each pixel by the cells in it, empty space light
    colours = [colour for label, colour, prefixes in UNITS] + [OTHER[1]]
    palette = numpy.array([hex_colour(colour) for colour in colours], dtype=float)
    counts = numpy.zeros((SIZE, SIZE, len(palette)))
    for label in range(len(palette)):
        counts[:, :, label] = (grid == label).reshape(SIZE, SUPERSAMPLE, SIZE, SUPERSAMPLE).sum(axis=(1, 3))
    filled = counts.sum(axis=2)
    mean = (counts @ palette) / numpy.maximum(filled, 1)[:, :, None]
    # Half-filled pixels are drawn fully, so the placement reads as density and not as speckle
    cover = numpy.minimum(filled / (SUPERSAMPLE * SUPERSAMPLE) * 2.0, 1.0)[:, :, None]
    image = cover * mean + (1 - cover) * numpy.array(hex_colour(EMPTY), dtype=float)
    inside = l_mask(die, scale, height)
    image[~inside] = hex_colour(OUTSIDE)

    # Banks, outline and the legend in the notch
    bank_unit = next(colour for label, colour, prefixes in UNITS if "g_bank" in prefixes)
    bank_colour = [(channel + 2 * 255) / 3 for channel in hex_colour(bank_unit)]
    for box in banks:
        top, bottom, left, right = pixel_box(box, scale, height)
        image[top:bottom, left:right] = bank_colour
        draw_frame(image, top, bottom, left, right, hex_colour(INK))
    draw_outline(image, die, scale, height, hex_colour(INK))
    entries = [(label, colour) for label, colour, prefixes in UNITS] + [OTHER]
    annotations, _, _ = draw_legend(image, die, scale, height, "brunig_lcm by unit", entries)
    write_png(image, args.work, args.output, annotations, args.convert)
    print("picture-units: wrote %s (%.0f s)" % (args.output, time.time() - start))


def main():
    picture_main("picture-units", draw, __doc__)


if __name__ == "__main__":
    main()
