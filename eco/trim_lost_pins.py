#!/usr/bin/env python3
"""Vias of kept wires on pins that their nets lost, taken out of a DEF."""

import argparse
import re
import sys

PIN_VIA = "VIA12"
PIN_LAYER = "M1"


def say(message):
    print("trim: %s" % message, flush=True)


def fail(message):
    say("FAIL: %s" % message)
    sys.exit(1)


def read_pin_shapes(lef_paths):
    """{master: (width, height, {pin: [rects on M1]})} from cell LEFs, in microns."""
    masters = {}
    for path in lef_paths:
        master = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master and words[0] == "SIZE":
                masters[master][0] = float(words[1])
                masters[master][1] = float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and layer == PIN_LAYER and words[0] == "RECT":
                masters[master][2].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


def placed_rect(rect, x, y, orient, width, height):
    """A master's rectangle placed at (x, y) in an orientation of the rows."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    else:
        fail("orientation %s is not handled" % orient)
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the connected layout")
    parser.add_argument("--touched", required=True, help="nets whose pins changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    touched = set(line.strip() for line in open(args.touched) if line.strip())
    masters = read_pin_shapes(args.lef)
    text = open(args.def_path).read().split("\n")
    units = None
    components = {}
    kept = set()
    section = None
    current = None
    for line in text:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            index = words.index("(")
            components[words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]), words[index + 4])
        elif section == "NETS" and words[:1] == ["-"]:
            current = words[1] if words[1] in touched else None
        elif section == "NETS" and current and any(word in ("M6", "M7") or word.startswith(("VIA56", "VIA67"))
                                                   for word in words):
            kept.add(current)
    if units is None:
        fail("%s has no UNITS line" % args.def_path)
    say("%d components, %d touched nets, %d of them wired above M5: %s" % (
        len(components), len(touched), len(kept), " ".join(sorted(kept))))

    # Find each kept net's statement and the instances near its pin vias
    output = []
    removed = 0
    index = 0
    in_nets = False
    while index < len(text):
        line = text[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        words = line.split()
        if not (in_nets and words[:1] == ["-"] and words[1] in kept):
            output.append(line)
            index += 1
            continue
        net = words[1]
        statement = [line]
        while not statement[-1].rstrip().endswith(";"):
            index += 1
            statement.append(text[index])
        index += 1
        body = "\n".join(statement)
        head = body.split(" + ", 1)[0]
        terminals = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        instances = set(inst for inst, _ in terminals)

        # Take out a pin via that lands on a pin of another net
        kept_lines = []
        for part in statement:
            match = re.match(r"^(\s*)NEW %s \( (-?\d+) (-?\d+) \) %s( ;)?$" % (PIN_LAYER, PIN_VIA), part)
            if not match:
                kept_lines.append(part)
                continue
            vx, vy = int(match.group(2)) / units, int(match.group(3)) / units
            owner = None
            for name, (master, x, y, orient) in components.items():
                if abs(x / units - vx) > 2.0 or abs(y / units - vy) > 1.0 or master not in masters:
                    continue
                width, height, pins = masters[master]
                for pin, rects in pins.items():
                    for rect in rects:
                        x1, y1, x2, y2 = placed_rect(rect, x / units, y / units, orient, width, height)
                        if x1 - 1e-6 <= vx <= x2 + 1e-6 and y1 - 1e-6 <= vy <= y2 + 1e-6:
                            owner = (name, pin)
            if owner is None or owner in terminals:
                kept_lines.append(part)
                continue
            say("%s: via at %.3f %.3f on %s/%s, which the net lost, taken out" % (net, vx, vy, owner[0], owner[1]))
            removed += 1
            if match.group(4):
                kept_lines[-1] = kept_lines[-1].rstrip() + " ;"
        output.extend(kept_lines)
    with open(args.output, "w") as out:
        out.write("\n".join(output))
    say("%d vias taken out, %s written" % (removed, args.output))


if __name__ == "__main__":
    main()
