#!/usr/bin/env python3
"""Wiring differences between two DEF layouts."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DiffError(Exception):
    pass


def read_lef_layers(path):
    """Routing and cut layers in stack order, and the layers of every via in the LEF."""
    layers = []
    kinds = {}
    vias = {}
    via = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = words[1]
            layers.append(layer)
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            vias[via].append(words[1].rstrip(";"))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    layers = [name for name in layers if kinds.get(name) in ("ROUTING", "CUT")]
    if not layers:
        raise DiffError("no routing layers in %s" % path)
    return layers, vias


def via_layers(names, order):
    """Bottom metal, cut and top metal of a via from the layers that it draws on."""
    known = sorted({name for name in names if name in order}, key=order.index)
    if len(known) != 3:
        raise DiffError("via on layers %s, expected two metals and a cut" % " ".join(names))
    return tuple(known)


class Statement:
    """Tokens of one net statement of a DEF, with the line that it starts on."""

    def __init__(self, line_number, tokens):
        self.line_number = line_number
        self.tokens = tokens


def read_def(path):
    """Via definitions and the wiring of every net, regular and special: {net: [(section, tokens)]}."""
    vias = {}
    nets = {}
    section = None
    tokens = []
    start_line = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    raise DiffError("%s:%d: statement without ';' before END %s" % (path, start_line, section))
                section = None
                continue
            if not tokens:
                start_line = number
            tokens.extend(words)
            if tokens[-1] != ";":
                continue
            if tokens[0] != "-":
                raise DiffError("%s:%d: statement does not start with '-'" % (path, start_line))
            name = tokens[1]
            if section == "VIAS":
                vias[name] = tokens
            else:
                nets.setdefault(name, []).append((section, Statement(start_line, tokens)))
            tokens = []
    if section is not None:
        raise DiffError("%s: no END %s" % (path, section))
    if not nets:
        raise DiffError("%s: no nets" % path)
    return vias, nets


def def_via_layers(tokens, order):
    names = []
    for index, token in enumerate(tokens):
        if token == "LAYERS":
            names.extend(tokens[index + 1:index + 4])
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            names.append(tokens[index + 1])
    return via_layers(names, order)


class Layout:
    """One DEF, with a reader of each net's wiring as shapes on layers."""

    def __init__(self, path, order, lef_vias):
        self.path = path
        self.via_table = {name: via_layers(names, order) for name, names in lef_vias.items()}
        def_vias, self.nets = read_def(path)
        for name, tokens in def_vias.items():
            self.via_table[name] = def_via_layers(tokens, order)

    def wiring_text(self, name):
        """The statements' tokens after the pins, as one string."""
        parts = []
        for section, statement in self.nets.get(name, []):
            tokens = statement.tokens
            start = tokens.index("+") if "+" in tokens else len(tokens)
            parts.append(section + " " + " ".join(tokens[start:]))
        return "\n".join(parts)

    def shapes(self, name):
        """Counter of (layer, shape) of a net, from both sections."""
        shapes = Counter()
        for section, statement in self.nets.get(name, []):
            try:
                if section == "NETS":
                    self._regular(statement.tokens, shapes)
                else:
                    self._special(statement.tokens, shapes)
            except (IndexError, ValueError, DiffError) as error:
                raise DiffError("%s:%d: net %s: cannot read its wiring (%s)"
                                % (self.path, statement.line_number, name, error))
        return shapes

    def _via(self, name):
        if name not in self.via_table:
            raise DiffError("unknown via %s" % name)
        return self.via_table[name]

    @staticmethod
    def _point(tokens, index, last):
        """A point ( x y [ext] ) at index, with '*' taken from the point before."""
        if tokens[index] != "(":
            raise DiffError("expected '(' at token '%s'" % tokens[index])
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else -1
        return (x, y), extension, end + 1

    def _regular(self, tokens, shapes):
        rule = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                rule = tokens[index + 2]
        index = 2
        while index < len(tokens) - 1:
            if not (tokens[index] == "+" and tokens[index + 1] in WIRING_STARTS):
                index += 1
                continue
            kind = tokens[index + 1]
            index += 2
            while True:
                layer = tokens[index]
                index += 1
                style = rule
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if tokens[index] == "TAPER":
                        style = "TAPER"
                        index += 1
                    else:
                        style = tokens[index] + " " + tokens[index + 1]
                        index += 2
                last = None
                last_extension = -1
                mask = None
                while tokens[index] not in ("NEW", "+", ";"):
                    token = tokens[index]
                    if token == "(":
                        point, extension, index = self._point(tokens, index, last)
                        if last is not None:
                            ends = sorted([(last, last_extension), (point, extension)])
                            shapes[(layer, ("wire", kind, style, mask) + tuple(ends))] += 1
                        last, last_extension = point, extension
                        mask = None
                    elif token == "MASK":
                        mask = tokens[index + 1]
                        index += 2
                    elif token == "RECT":
                        box = tuple(int(value) for value in tokens[index + 2:index + 6])
                        shapes[(layer, ("rect", kind, mask, last[0] + box[0], last[1] + box[1],
                                        last[0] + box[2], last[1] + box[3]))] += 1
                        index += 7
                        mask = None
                    elif token == "VIRTUAL":
                        point, _, index = self._point(tokens, index + 1, last)
                        shapes[(layer, ("virtual", kind, last, point))] += 1
                        last, last_extension = point, -1
                    else:
                        bottom, cut, top = self._via(token)
                        index += 1
                        orient = None
                        if tokens[index] in ORIENTS:
                            orient = tokens[index]
                            index += 1
                        shapes[(cut, ("via", kind, token, orient, mask, last))] += 1
                        layer = top if layer == bottom else bottom
                        last_extension = -1
                        mask = None
                if tokens[index] != "NEW":
                    break
                index += 1

    def _special(self, tokens, shapes):
        index = 2
        while index < len(tokens) - 1:
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "RECT":
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, _, index = self._point(tokens, index, None)
                second, _, index = self._point(tokens, index, first)
                shapes[(layer, ("srect", first, second))] += 1
            elif keyword == "POLYGON":
                layer = tokens[index + 2]
                index += 3
                points = []
                while tokens[index] == "(":
                    point, _, index = self._point(tokens, index, points[-1] if points else None)
                    points.append(point)
                shapes[(layer, ("spolygon", tuple(points)))] += 1
            elif keyword == "VIA":
                name = tokens[index + 2]
                index += 3
                orient = None
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                cut = self._via(name)[1]
                while tokens[index] == "(":
                    point, _, index = self._point(tokens, index, None)
                    shapes[(cut, ("svia", name, orient, point))] += 1
            elif keyword in WIRING_STARTS:
                kind = keyword
                index += 2
                if kind == "SHIELD":
                    kind += " " + tokens[index]
                    index += 1
                index = self._special_paths(tokens, index, kind, shapes)
            else:
                index += 2

    def _special_paths(self, tokens, index, kind, shapes):
        while True:
            layer = tokens[index]
            width = int(tokens[index + 1])
            index += 2
            shape = None
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                shape = (shape or "") + tokens[index + 1] + " " + tokens[index + 2] + " "
                index += 3
            last = None
            last_extension = -1
            while tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    point, extension, index = self._point(tokens, index, last)
                    if last is not None:
                        ends = sorted([(last, last_extension), (point, extension)])
                        shapes[(layer, ("swire", kind, width, shape) + tuple(ends))] += 1
                    last, last_extension = point, extension
                else:
                    cut = self._via(token)[1]
                    index += 1
                    orient = None
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    array = None
                    if tokens[index] == "DO":
                        array = tuple(tokens[index + 1:index + 8])
                        index += 8
                    shapes[(cut, ("svia", kind, token, orient, shape, last, array))] += 1
            if tokens[index] != "NEW":
                return index
            index += 1


def layers_of(counter):
    return {layer for layer, _ in counter}


def compare(start, result):
    """Changed layers of each net whose wiring differs: {net: set of layers}."""
    changed = {}
    for name in sorted(set(start.nets) | set(result.nets)):
        if start.wiring_text(name) == result.wiring_text(name):
            continue
        before = start.shapes(name)
        after = result.shapes(name)
        if before == after:
            continue
        difference = (before - after) + (after - before)
        changed[name] = layers_of(difference)
    return changed


def read_names(path):
    names = set()
    for line in open(path):
        if line.strip():
            names.add(line.strip())
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the change starts from")
    parser.add_argument("result", help="DEF after the change")
    parser.add_argument("--lef", help="technology LEF; default: the flow settings' tech_lef")
    parser.add_argument("--held-layers", default="", help="comma-separated layers on which nothing may change")
    parser.add_argument("--allowed-nets", help="file of the nets whose wiring may change, one a line")
    parser.add_argument("--list-limit", type=int, default=200, help="most changed nets listed")
    args = parser.parse_args()

    try:
        lef = args.lef
        if lef is None:
            from layout_files import read_settings
            lef = read_settings()["tech_lef"]
        order, lef_vias = read_lef_layers(lef)
        held = [layer for layer in args.held_layers.split(",") if layer]
        unknown = [layer for layer in held if layer not in order]
        if unknown:
            raise DiffError("held layers not in %s: %s" % (lef, ", ".join(unknown)))
        allowed = read_names(args.allowed_nets) if args.allowed_nets else None

        print("wire_diff: reading %s" % args.start, flush=True)
        start = Layout(args.start, order, lef_vias)
        print("wire_diff: reading %s" % args.result, flush=True)
        result = Layout(args.result, order, lef_vias)
        print("wire_diff: comparing %d and %d nets" % (len(start.nets), len(result.nets)), flush=True)
        changed = compare(start, result)
    except (OSError, DiffError) as error:
        print("wire_diff: error: %s" % error)
        return 2

    print("%-6s %s" % ("layer", "nets changed"))
    counts = Counter(layer for layers in changed.values() for layer in layers)
    for layer in order:
        print("%-6s %d" % (layer, counts[layer]))
    print("wire_diff: %d nets with changed wiring" % len(changed))
    for name in sorted(changed)[:args.list_limit]:
        added = "" if name in start.nets else " (new)"
        removed = "" if name in result.nets else " (gone)"
        print("  %s%s%s: %s" % (name, added, removed, " ".join(sorted(changed[name], key=order.index))))
    if len(changed) > args.list_limit:
        print("  and %d more" % (len(changed) - args.list_limit))

    failures = []
    for layer in held:
        if counts[layer]:
            failures.append("held layer %s changed on %d nets" % (layer, counts[layer]))
    if allowed is not None:
        outside = sorted(set(changed) - allowed)
        if outside:
            failures.append("%d nets outside %s changed, first %s" % (len(outside), args.allowed_nets, outside[0]))
    for failure in failures:
        print("wire_diff: FAIL: %s" % failure)
    if failures:
        return 1
    checks = []
    if held:
        checks.append("layers %s held" % ",".join(held))
    if allowed is not None:
        checks.append("only allowed nets changed")
    print("wire_diff: PASS%s" % (": " + ", ".join(checks) if checks else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
