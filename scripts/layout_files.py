"""Readers for the flow settings, LEF sizes, DEF layouts and netlists."""

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Settings of the design that make names, else the 16 KB design's
SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(ROOT, "flow", "settings.tcl"))


def read_settings(path=SETTINGS):
    """Return the flow settings as strings, evaluated by tclsh."""
    script = (
        "source {%s}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel tcl_library"
        " tcl_platform auto_path auto_index errorInfo errorCode tcl_pkgPath}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
        "puts \"ss_libs\\t[corner_libs SS]\"\n" % path
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def lef_macros(paths):
    """Size and pins of every macro in the LEF files: {name: {'size': (w, h), 'pins': {pin: direction}}}."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "pin_boxes": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and pin not in macros[name]["pin_boxes"]:
                macros[name]["pin_boxes"][pin] = tuple(float(w) for w in words[1:5])
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def netlist_cells(path):
    """Count of each cell master in a flat structural Verilog netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twins(settings):
    words = settings["scan_flops"].split()
    return dict(zip(words[0::2], words[1::2]))


def cell_area(counts, macros, settings):
    """Standard-cell area of a netlist with each flop counted at its scan twin, and the macro area."""
    twins = scan_twins(settings)
    cells = 0.0
    macro = 0.0
    for master, count in counts.items():
        if master not in macros:
            raise SystemExit("cell %s is in no LEF" % master)
        width, height = macros[master]["size"]
        if master == settings["macro_master"]:
            macro += count * width * height
            continue
        if master in twins:
            width, height = macros[twins[master]]["size"]
        cells += count * width * height
    return cells, macro


def lef_paths(settings):
    return settings["cell_lefs"].split() + [settings["macro_lef"]]


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y = int(match.group(2)) / self.units, int(match.group(3)) / self.units
            count, step = int(match.group(5)), int(match.group(7)) / self.units
            self.rows.append((x, y, x + count * step))
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;]*?)?)\s*;", section):
            name, master, rest = match.group(1), match.group(2), match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                self.components[name] = (master, place.group(1), location, place.group(4))
            else:
                self.components[name] = (master, "UNPLACED", None, None)
        self.pins = {}
        section = self._section(text, "PINS")
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            use = re.search(r"\+\s+USE\s+(\S+)", block)
            if layer and place:
                self.pins[name] = {
                    "layer": layer.group(1),
                    "x": int(place.group(1)) / self.units,
                    "y": int(place.group(2)) / self.units,
                    "use": use.group(1) if use else "SIGNAL",
                }
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section):
            self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        self.net_wires = {}
        for net, layer in re.findall(r"-\s+(\S+)[^;]*?(?:ROUTED|NEW)\s+(M\d+)", section):
            self.net_wires.setdefault(net, set()).add(layer)
        self.special = special_wires(text)

    @staticmethod
    def _section(text, name):
        start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
        if not start:
            return ""
        end = text.index("END %s" % name, start.end())
        return text[start.end():end]


def special_wires(text):
    """Supply wires of a DEF: (net, layer, width, x1, y1, x2, y2) in microns."""
    start = re.search(r"^SPECIALNETS\s+\d+\s*;", text, re.M)
    if not start:
        return []
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    end = text.index("END SPECIALNETS", start.end())
    wires = []
    for statement in text[start.end():end].split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\))?", statement):
            if wire.group(5) is None or int(wire.group(2)) == 0:
                continue
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            wires.append((name.group(1), wire.group(1), int(wire.group(2)) / units,
                          x1 / units, y1 / units, x2 / units, y2 / units))
    return wires
