#!/usr/bin/env python3
# Standard-cell power breakdown

import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict

# The bank master, and the instance that holds the block in the derivative's top
MACRO = os.environ.get("POWER_MACRO", "fakeram_256x64")
BLOCK_PREFIX = "u_lcm."
SCAN_PINS = {"SI", "SE"}
DATA_PINS = {"D", "Q", "QN", "SI", "SE"}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")
SPARE_TYPES = {"inv", "nand2", "nor2", "aoi21", "oai21", "flop"}
# Buffers and inverters that repair inserts, by the names that it gives them
REPAIR = re.compile(r"^(rebuffer|split|wire|max_length|max_cap|fanout|load_slew|input|output)\d+$")
# Threshold voltage of a kit cell, by the suffix of its name
VT = re.compile(r"^(.+_ASAP7_75t_)(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

UNITS = {
    "u_scatter": "write Benes (u_scatter)",
    "u_gather": "read Benes (u_gather)",
    "u_write_address": "write address (u_write_address)",
    "u_read_address": "read address (u_read_address)",
    "u_scoreboard": "scoreboard (u_scoreboard)",
    "u_bank_control": "bank control (u_bank_control)",
    "u_read_data": "read data (u_read_data)",
    "u_write_port": "write port (u_write_port)",
    "u_read_port": "read port (u_read_port)",
}
SMALL_UNITS = {"u_control", "u_ring_node", "u_register_bridge", "u_switch_table",
               "u_descriptor_table", "u_mbist", "u_core_reset", "u_ring_reset"}
SMALL_LABEL = "control, ring, bridge, tables, mbist"
PORT_UNITS = [("rd_", "read port (u_read_port)"), ("rq_", "read port (u_read_port)"),
              ("wr_", "write port (u_write_port)"), ("ring_", SMALL_LABEL),
              ("scan_", "scan chains")]


QUIET_TCL = r"""
# Flop clock-pin power with data held still

namespace eval ::so {{}}
set libs [list {libs}]
set runs [list {runs}]
if {{[catch {{

foreach lib $libs {{ read_liberty $lib }}
read_db "{odb}"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER "{spef}"] 1]
read_spef "{spef}"
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source "{ports}"

# Find the flops
set flops {{}}
foreach inst [sta::network_leaf_instances] {{
    if {{[$inst liberty_cell] ne "NULL" && [string match SDF* [get_property $inst ref_name]]}} {{ lappend flops $inst }}
}}
puts "flops: [llength $flops]"

foreach {{run annotate}} $runs {{
    array unset ::so::activity
    source $annotate
    puts "$run: annotated [clock format [clock seconds] -format %T]"

    # Keep the sign-off flop power
    set full [dict create]
    foreach inst $flops {{ dict set full $inst [sta::instance_power $inst [sta::cmd_scene]] }}
    puts "$run: full power [clock format [clock seconds] -format %T]"

    # Stop data toggles, keep duties
    foreach inst $flops {{
        foreach pin [get_pins -quiet -of_objects $inst] {{
            if {{[lsearch -exact {{D Q QN SI SE}} [get_property $pin lib_pin_name]] < 0}} continue
            # Reading the pin activity back would propagate all activities again for each pin
            set name [string map {{\\ {{}} / .}} [get_full_name $pin]]
            sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        }}
    }}
    set table [open clock_pins_$run.tsv w]
    puts $table "instance\tcell\tinternal_w\tclock_internal_w"
    foreach inst $flops {{
        set quiet [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {{\\ {{}}}} [get_full_name $inst]] [get_property $inst ref_name] [lindex [dict get $full $inst] 0] [lindex $quiet 0]] \t]
    }}
    close $table
    puts "$run: clock pins [clock format [clock seconds] -format %T]"
}}

}} error]}} {{ puts "Error: $error"; exit 1 }}
puts "SCRIPT FINISHED"
"""


RVT_TCL = r"""
# Power with LVT and SLVT cells at RVT

namespace eval ::so {{}}
set libs [list {libs}]
set run {run}
if {{[catch {{

foreach lib $libs {{ read_liberty $lib }}
read_db "{odb}"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER "{spef}"] 1]
read_spef "{spef}"
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source "{ports}"

proc ::so::cell_power {{}} {{
    set sums {{0.0 0.0 0.0}}
    foreach inst [sta::network_leaf_instances] {{
        if {{[$inst liberty_cell] eq "NULL" || [get_property $inst ref_name] eq "{macro}"}} continue
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
        lassign $sums a b c
        set sums [list [expr {{$a + $internal}}] [expr {{$b + $switching}}] [expr {{$c + $leakage}}]]
    }}
    return [format "internal %.6f, switching %.6f, leakage %.6f mW" {{*}}[lmap value $sums {{expr {{$value * 1e3}}}}]]
}}

array unset ::so::activity
source "{annotate}"
puts "$run: annotated [clock format [clock seconds] -format %T]"
puts "$run: standard cells as signed off: [::so::cell_power]"

# Give each listed cell its RVT master
set swap [dict create]
set handle [open "{swap}"]
gets $handle
while {{[gets $handle line] >= 0}} {{
    lassign [split $line \t] name master
    dict set swap $name $master
}}
close $handle
set masters [dict create]
set swapped 0
foreach inst [sta::network_leaf_instances] {{
    set name [string map {{\\ {{}}}} [get_full_name $inst]]
    if {{![dict exists $swap $name]}} continue
    set master [dict get $swap $name]
    if {{![dict exists $masters $master]}} {{ dict set masters $master [lindex [get_lib_cells */$master] 0] }}
    if {{![replace_cell $inst [dict get $masters $master]]}} {{ error "cannot give $name the master $master" }}
    incr swapped
}}
if {{$swapped != [dict size $swap]}} {{ error "swapped $swapped cells of [dict size $swap] listed" }}
puts "$run: $swapped cells at RVT [clock format [clock seconds] -format %T]"

# Set the activity again on the pins of the new masters
source "{annotate}"
puts "$run: annotated again [clock format [clock seconds] -format %T]"
set table [open rvt_$run.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {{
    if {{[$inst liberty_cell] eq "NULL"}} continue
    puts $table [join [list [string map {{\\ {{}}}} [get_full_name $inst]] [get_property $inst ref_name] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}}
close $table
puts "$run: standard cells at RVT: [::so::cell_power]"

}} error]}} {{ puts "Error: $error"; exit 1 }}
puts "SCRIPT FINISHED"
"""


def fail(message):
    print(f"power-breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"power-breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def unit_of(name):
    name = name.removeprefix(BLOCK_PREFIX)
    top = name.split(".", 1)[0]
    if top in UNITS:
        return UNITS[top]
    if top in SMALL_UNITS:
        return SMALL_LABEL
    return top


def register_group(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# Inputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse {line!r}")
                continue
            # Stop at the block that applies the rates
            if line.startswith("foreach {objects setter}"):
                break
            fail(f"{path}:{number}: cannot parse {line!r}")
    return activity


def signoff_inputs(folder):
    folder = os.path.abspath(folder)
    script = os.path.join(folder, "power", "power.tcl")
    text = open(need(script)).read()
    found = {}
    for key in ("here", "odb", "spef"):
        match = re.search(rf'set ::so::{key} "([^"]+)"', text)
        if not match:
            fail(f"{script}: no {key}")
        found[key] = match.group(1)
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        fail(f"{script}: no library list")

    # Read files under the sign-off folder from the given folder, so a copy of it serves as well
    root = os.path.dirname(os.path.normpath(found["here"])) + os.sep

    def move(path):
        return os.path.join(folder, path[len(root):]) if path.startswith(root) else path

    return {"odb": move(found["odb"]), "spef": move(found["spef"]),
            "libs": [move(path) for path in re.findall(r'"([^"]+)"', match.group(1))]}


def read_liberty(paths, wanted, optional=()):
    cells = {}
    wanted = set(wanted)
    optional = set(optional) - wanted
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need(path), "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False,
                                                       "clock_energy": None}) if name in wanted or name in optional else None
                        pin = None
                    elif cell is not None:
                        pin = name
                    continue
                if cell is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("direction") and pin is not None:
                    cell["pins"][pin] = stripped.split(":")[1].strip(" ;")
                elif stripped.startswith(("ff ", "ff(", "latch ", "latch(", "statetable")):
                    cell["sequential"] = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
                    cell["sequential"] = True
                elif stripped.startswith("values") and cell.get("clock_pin") == pin and pin is not None:
                    numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", stripped.split("(", 1)[1])]
                    cell.setdefault("clock_values", []).extend(numbers)
                elif stripped.startswith("clock : true") and pin is not None:
                    cell["clock_pin"] = pin
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(need(path)).read()
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path}: no module")
    instances = {}
    ports = {}
    aliases = {}
    for number, statement in enumerate(text[start + 2:end].split(";")):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            body = statement.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), clean(width.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[clean(body)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: cannot parse {statement[:80]!r}")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot parse {statement[:80]!r}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        if body.strip() and not pins:
            fail(f"{path}: cannot parse pins of {name}")
        instances[clean(name)] = (cell, pins)
    return instances, ports, aliases


# Connectivity

class Design:
    def __init__(self, instances, ports, aliases, liberty):
        # Leave out fillers and taps, which have no pins
        self.cells = {name: cell for name, (cell, pins) in instances.items() if pins}
        self.pins = {name: pins for name, (_, pins) in instances.items() if pins}
        self.liberty = liberty
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_of_net = defaultdict(list)
        for port, direction in ports.items():
            net = aliases.get(port, port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.port_of_net[net].append(port)
        for name, pins in self.pins.items():
            directions = liberty[self.cells[name]]["pins"]
            for pin, net in pins.items():
                direction = directions.get(pin) or directions.get(pin.split("[")[0])
                if direction is None:
                    fail(f"no direction for {self.cells[name]} pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def sequential(self, name):
        return self.cells[name] == MACRO or self.liberty[self.cells[name]]["sequential"]

    def gate(self, name):
        return self.liberty[self.cells[name]]["gate"]

    def flop(self, name):
        return self.sequential(name) and not self.gate(name) and self.cells[name] != MACRO

    def inputs(self, name):
        directions = self.liberty[self.cells[name]]["pins"]
        return [(pin, net) for pin, net in self.pins[name].items()
                if directions.get(pin, directions.get(pin.split("[")[0])) != "output"]

    def outputs(self, name):
        directions = self.liberty[self.cells[name]]["pins"]
        return [(pin, net) for pin, net in self.pins[name].items()
                if directions.get(pin, directions.get(pin.split("[")[0])) == "output"]


def trace_clocks(design):
    """Walk back from every clock pin to the clock ports."""
    tree = set()
    gate_of = {}
    root_of = {}
    memo = {}

    def walk(net):
        if net in memo:
            return memo[net]
        memo[net] = (None, None)
        driver = design.driver.get(net)
        if driver is None:
            return memo[net]
        name, pin = driver
        if name == "port":
            memo[net] = (None, pin)
            return memo[net]
        if design.gate(name):
            _, root = walk(design.pins[name]["CLK"])
            memo[net] = (name, root)
            return memo[net]
        if design.sequential(name):
            return memo[net]
        tree.add(name)
        found = (None, None)
        for _, input_net in design.inputs(name):
            gate, root = walk(input_net)
            if root is not None and found[1] is None:
                found = (gate, root)
        # The ring clock mux passes ring_clk outside scan mode
        if "clock_mux" in name:
            found = (found[0], "ring_clk")
        memo[net] = found
        return found

    for name in design.cells:
        if not design.sequential(name):
            continue
        clock_pin = design.liberty[design.cells[name]].get("clock_pin")
        if clock_pin is None or clock_pin not in design.pins[name]:
            continue
        gate, root = walk(design.pins[name][clock_pin])
        gate_of[name] = gate
        root_of[name] = root
    return tree, gate_of, root_of


def endpoint_units(design, clock_tree):
    """Give every endpoint a bit and every combinational cell the bits it reaches."""
    units = []
    unit_index = {}
    endpoint_unit = []
    pin_bit = {}

    def add(key, label):
        if label not in unit_index:
            unit_index[label] = len(units)
            units.append(label)
        pin_bit[key] = len(endpoint_unit)
        endpoint_unit.append(unit_index[label])

    for name in design.cells:
        if not design.sequential(name):
            continue
        for pin, net in design.inputs(name):
            if design.cells[name] == MACRO:
                if pin != "clk":
                    add((name, pin), "bank inputs (macro pins)")
            elif pin in SCAN_PINS:
                add((name, pin), "scan chains")
            elif pin in ("D", "ENA"):
                add((name, pin), "spare flops" if SPARE.match(name) else unit_of(name))
    for net, names in design.port_of_net.items():
        for port in names:
            label = next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), "ports")
            add(("port", port), label)

    masks = [0] * len(units)
    for bit, unit in enumerate(endpoint_unit):
        masks[unit] |= 1 << bit

    reach = {}
    loops = 0
    combinational = [name for name in design.cells
                     if not design.sequential(name) and name not in clock_tree and design.pins[name]]
    for start in combinational:
        if start in reach:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if done:
                bits = 0
                for _, net in design.outputs(name):
                    for sink, pin in design.sinks.get(net, ()):
                        if (sink, pin) in pin_bit:
                            bits |= 1 << pin_bit[(sink, pin)]
                        elif sink in reach:
                            bits |= reach[sink]
                    for port in design.port_of_net.get(net, ()):
                        bits |= 1 << pin_bit[("port", port)]
                reach[name] = bits
                active.discard(name)
                continue
            if name in reach:
                continue
            active.add(name)
            stack.append((name, True))
            for _, net in design.outputs(name):
                for sink, _ in design.sinks.get(net, ()):
                    if design.sequential(sink) or sink in clock_tree or sink in reach:
                        continue
                    if sink in active:
                        loops += 1
                        continue
                    stack.append((sink, False))
    shares = {}
    for name in combinational:
        bits = reach[name]
        counts = [(bits & mask).bit_count() for mask in masks]
        total = sum(counts)
        shares[name] = {units[index]: count / total for index, count in enumerate(counts) if count} \
            if total else {"no endpoint": 1.0}
    return shares, loops


def hold_classes(design, root_of):
    """Sort hold buffers as the hold buffer script does, one class per instance."""
    def is_hold(name):
        return name.startswith("hold")

    def register_beyond(name, forward):
        queue = [name]
        seen = set()
        while queue and len(seen) < 5000:
            current = queue.pop(0)
            nets = design.outputs(current) if forward else design.inputs(current)
            for _, net in nets:
                if forward and design.port_of_net.get(net):
                    return ("port", design.port_of_net[net][0])
                if not forward and design.driver.get(net, ("", ""))[0] == "port":
                    return ("port", design.driver[net][1])
                others = [sink for sink, _ in design.sinks.get(net, ())] if forward else \
                    [design.driver[net][0]] if net in design.driver else []
                for other in others:
                    if other in seen:
                        continue
                    seen.add(other)
                    if design.sequential(other):
                        return ("inst", other)
                    queue.append(other)
        return ("none", "")

    classes = {}
    for name in design.cells:
        if not is_hold(name):
            continue
        source = name
        kind = "inst"
        for _ in range(200):
            if not is_hold(source):
                break
            net = design.inputs(source)[0][1]
            driver = design.driver.get(net)
            if driver is None:
                kind, source = "none", ""
                break
            if driver[0] == "port":
                kind, source = "port", driver[1]
                break
            source = driver[0]
        if kind == "inst" and not design.sequential(source):
            kind, source = register_beyond(source, False)
        queue = [name]
        sink_kind, sink, sink_pin = "none", "", ""
        while queue and sink_kind == "none":
            current = queue.pop(0)
            net = design.outputs(current)[0][1]
            for other, pin in design.sinks.get(net, ()):
                if is_hold(other):
                    queue.append(other)
                elif sink_kind == "none":
                    sink_kind, sink, sink_pin = "pin", other, pin
            if sink_kind == "none" and design.port_of_net.get(net):
                sink_kind, sink = "port", design.port_of_net[net][0]
        if sink_kind == "pin":
            if design.sequential(sink):
                sink_kind = "inst"
            else:
                sink_pin = ""
                sink_kind, sink = register_beyond(sink, True)
        if sink_kind == "port":
            label = "output port"
        elif sink_kind == "inst" and design.cells[sink] == MACRO:
            label = "bank input"
        elif kind == "port":
            label = "scan input port" if source.startswith("scan_in") else f"input port {source.split('_')[0]}_"
        elif sink_pin == "SI":
            same = design.pins[source].get("CLK") == design.pins[sink].get("CLK")
            label = "scan link within a leaf" if same else "scan link between leaves"
        elif sink_kind == "inst" and design.gate(sink):
            label = "clock gate enable"
        elif sink_kind == "inst" and kind == "inst":
            launch, capture = root_of.get(source), root_of.get(sink)
            if launch != capture:
                label = f"register path from {launch} to {capture}"
            elif design.cells[source] == MACRO:
                label = "bank output to register"
            else:
                label = f"register path within {capture}"
        else:
            label = "other"
        classes[name] = label
    return classes


def sort_spares(design):
    """Sort the spare cells into tie cells, used cells, and free flops and gates."""
    kinds = {}
    islands = set()
    ties = set()
    for name in design.cells:
        if not name.startswith("spare_"):
            continue
        tie = SPARE_TIE.match(name)
        if tie:
            ties.add(tie.group(1))
            kinds[name] = "tie cells"
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_TYPES:
            fail(f"{name}: not a spare cell name of the form spare_<island>_<type>_<n>")
        island, kind, _ = match.groups()
        islands.add(island)

        # A free spare has every input but its clock on the island's tie net and no output net
        low = f"spare_{island}_low"
        clock_pin = design.liberty[design.cells[name]].get("clock_pin")
        used = any(net != low for pin, net in design.inputs(name) if pin != clock_pin) or bool(design.outputs(name))
        kinds[name] = "used" if used else "free flops" if kind == "flop" else "free gates"

    for island in sorted(islands | ties, key=int):
        tie = f"spare_{island}_tie"
        if island not in ties:
            fail(f"spare island {island} has no tie cell {tie}")
        if design.driver.get(f"spare_{island}_low", ("",))[0] != tie:
            fail(f"spare island {island}: net spare_{island}_low is not driven by {tie}")
    return kinds


# Tables

class Sum:
    def __init__(self):
        self.count = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, internal, switching, leakage, share=1.0):
        self.count += share
        self.internal += internal * share
        self.switching += switching * share
        self.leakage += leakage * share

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def milliwatts(value):
    return "n/a" if value is None else f"{value * 1e3:.3f}"


def leakage_mw(value):
    return f"{value * 1e3:.4f}"


def gate_ratio(activity, gate):
    clock = activity.get(f"{gate}.CLK")
    gated_clock = activity.get(f"{gate}.GCLK")
    if not clock or not gated_clock or not clock[0]:
        return None
    return gated_clock[0] / clock[0]


def gate_type(name):
    return re.sub(r"\[\d+\]", "[]", name)


def read_clock_pins(path, flops):
    estimate = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "clock_internal_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                estimate[fields[0]] = (float(fields[2]), float(fields[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    missing = [name for name in flops if name not in estimate]
    if missing:
        fail(f"{path}: no clock-pin estimate for {len(missing)} flops, first {missing[0]}")
    return estimate


def write_tcl(path, runs):
    """Write the OpenSTA script that holds the flops' data pins still."""
    os.makedirs(path, exist_ok=True)
    for run, folder in runs:
        folder = os.path.abspath(folder)

        # Take each run's own database and SPEF, which its sign-off power was computed on
        found = signoff_inputs(folder)
        libraries = " ".join(f'"{need(library)}"' for library in found["libs"])
        annotation = f'{run} "{need(os.path.join(folder, "activity", "activity.tcl"))}"'
        script = os.path.join(path, f"clock_pins_{run}.tcl")
        with open(script, "w") as handle:
            handle.write(QUIET_TCL.lstrip("\n").format(libs=libraries, runs=annotation, odb=need(found["odb"]),
                                                        spef=need(found["spef"]),
                                                        ports=need(os.path.join(folder, "power", "ports.sdc"))))
        say(f"wrote {script}; run it in {path} with openroad -no_splash -no_init -threads 1 -exit {script}")


def vt_of(cell):
    match = VT.match(cell)
    return match.group(2) if match else None


def rvt_master(cell):
    match = VT.match(cell)
    return match.group(1) + "R" if match else None


def repair_buffers(design):
    """Buffers and inverters that repair inserted, outside the clock tree."""
    return {name for name in design.cells if REPAIR.match(name) and re.match(r"(BUF|INV|CKINV|HB)", design.cells[name])}


def rvt_swaps(design, clock_tree, repair):
    """LVT and SLVT cells outside the clock network and the buffers, with the RVT master of each."""
    swaps = {}
    for name, cell in design.cells.items():
        if vt_of(cell) not in ("SL", "L") or name in clock_tree or name in repair or name.startswith("hold"):
            continue
        if cell == MACRO or design.gate(name):
            continue
        target = rvt_master(cell)
        if target not in design.liberty:
            fail(f"{name}: no RVT master {target} for {cell}")
        swaps[name] = target
    return swaps


def write_rvt_tcl(path, runs, swaps):
    """Write the OpenSTA scripts that give the listed cells their RVT masters."""
    os.makedirs(path, exist_ok=True)
    listing = os.path.join(path, "rvt_swaps.tsv")
    with open(listing, "w") as handle:
        handle.write("instance\trvt_master\n")
        for name in sorted(swaps):
            handle.write(f"{name}\t{swaps[name]}\n")
    say(f"wrote {listing}, {len(swaps)} cells")
    for run, folder in runs:
        folder = os.path.abspath(folder)
        found = signoff_inputs(folder)
        libraries = " ".join(f'"{need(library)}"' for library in found["libs"])
        script = os.path.join(path, f"rvt_{run}.tcl")
        with open(script, "w") as handle:
            handle.write(RVT_TCL.lstrip("\n").format(
                libs=libraries, run=run, odb=need(found["odb"]), spef=need(found["spef"]), macro=MACRO,
                ports=need(os.path.join(folder, "power", "ports.sdc")),
                annotate=need(os.path.join(folder, "activity", "activity.tcl")), swap=os.path.abspath(listing)))
        say(f"wrote {script}; run it in {path} with openroad -no_splash -no_init -threads 1 -exit {script}")


def main():
    parser = argparse.ArgumentParser(description="Break the standard-cell power down into clock, flops and units.")
    parser.add_argument("--power", action="append", required=True,
                        help="power check folder holding power/ and activity/, once per run")
    parser.add_argument("--netlist", help="routed Verilog netlist of the same database")
    parser.add_argument("--clock-pins", help="folder with clock_pins_<run>.tsv from the quiet-data OpenSTA run")
    parser.add_argument("--hold-log", help="output of the hold buffer script, to check the classes against")
    parser.add_argument("--output", help="CSV to write")
    parser.add_argument("--write-tcl", help="folder to write the OpenSTA scripts of the clock-pin estimate to, then stop; "
                        "with --netlist also those of the RVT estimate")
    parser.add_argument("--rvt", help="folder with rvt_<run>.tsv from the OpenSTA run with LVT and SLVT cells at RVT")
    args = parser.parse_args()

    runs = []
    for folder in args.power:
        run = os.path.basename(os.path.normpath(folder)).removeprefix("power_")
        need(os.path.join(folder, "power", "instances.tsv"))
        need(os.path.join(folder, "activity", "activity.tcl"))
        runs.append((run, folder))
    if args.write_tcl:
        write_tcl(args.write_tcl, runs)
        if not args.netlist:
            return
    elif not args.netlist or not args.output:
        fail("--netlist and --output are needed for the breakdown")
    for run, folder in runs:
        if args.clock_pins:
            need(os.path.join(args.clock_pins, f"clock_pins_{run}.tsv"))
        if args.rvt:
            need(os.path.join(args.rvt, f"rvt_{run}.tsv"))

    # Read the netlist and cells
    say(f"reading {args.netlist}")
    instances, ports, aliases = read_netlist(args.netlist)
    wanted = {cell for cell, pins in instances.values() if pins}
    libraries = signoff_inputs(runs[0][1])["libs"]
    say(f"reading {len(libraries)} Liberty files for {len(wanted)} cells")
    liberty = read_liberty(libraries, wanted, {rvt_master(cell) for cell in wanted if vt_of(cell) in ("SL", "L")})
    design = Design(instances, ports, aliases, liberty)
    say(f"{len(instances)} instances, {len(design.driver)} driven nets")

    # Trace the clock network
    clock_tree, gate_of, root_of = trace_clocks(design)
    spares = sort_spares(design)
    spare_flops = sorted(name for name in spares if design.flop(name))
    flops = sorted(name for name in design.cells if design.flop(name) and name not in spares)
    gates = sorted(name for name in design.cells if design.gate(name))
    macros = sorted(name for name in design.cells if design.cells[name] == MACRO)
    unclocked = [name for name in flops + spare_flops if root_of.get(name) is None]
    if unclocked:
        fail(f"{len(unclocked)} flops reach no clock port, first {unclocked[0]}")
    gated = [name for name in flops if gate_of[name]]
    say(f"clock network: {len(clock_tree)} cells, {len(gates)} clock gates, "
        f"{len(gated)} of {len(flops)} flops behind a gate, {len(spare_flops)} spare flops")
    if spares:
        counted = defaultdict(int)
        for kind in spares.values():
            counted[kind] += 1
        used_flops = sum(1 for name in spare_flops if spares[name] == "used")
        say(f"spare cells: {len(spares)}, {counted['used']} used ({used_flops} flops), "
            f"{counted['free flops']} free flops, {counted['free gates']} free gates, {counted['tie cells']} tie cells")

    # Repair buffers, and the cells that the RVT estimate changes
    repair = repair_buffers(design)
    swaps = rvt_swaps(design, clock_tree, repair)
    say(f"{len(repair)} repair buffers, {len(swaps)} LVT and SLVT cells outside the clock network and the buffers")
    if args.write_tcl:
        write_rvt_tcl(args.write_tcl, runs, swaps)
        return

    # Attribute logic to units
    say("walking combinational cells forward to their endpoints")
    shares, loops = endpoint_units(design, clock_tree)
    if loops:
        say(f"{loops} combinational loop edges left out of the walk")
    holds = hold_classes(design, root_of)
    say(f"{len(holds)} hold buffers classified")
    if args.hold_log:
        expected = {}
        for line in open(need(args.hold_log)):
            match = re.match(r"hold class: (.+?)\s+(\d+)$", line.strip())
            if match:
                expected[match.group(1)] = int(match.group(2))
        if not expected:
            fail(f"{args.hold_log}: no hold classes")
        counted = defaultdict(int)
        for label in holds.values():
            counted[label] += 1
        differ = sum(abs(counted[label] - expected.get(label, 0)) for label in set(counted) | set(expected))
        say(f"hold classes differ from the hold buffer script in {differ // 2} buffers")

    rows = []
    reports = []
    activity_of = {}
    for run, folder in runs:
        say(f"{run}: reading power and activity")
        power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        activity_of[run] = activity
        missing = [name for name in design.cells if name not in power and design.pins[name]]
        if missing:
            fail(f"{run}: {len(missing)} netlist instances have no power, first {missing[0]}")
        lacking = sorted(name for name in power if name.startswith("spare_") and name not in spares)
        if lacking:
            fail(f"{run}: {len(lacking)} spare cells of the power table are not spares of the netlist, "
                 f"first {lacking[0]}")
        clock_pins = None
        if args.clock_pins:
            clock_pins = read_clock_pins(os.path.join(args.clock_pins, f"clock_pins_{run}.tsv"), flops + spare_flops)
            drift = max(abs(clock_pins[name][0] - power[name][1]) for name in flops + spare_flops)
            say(f"{run}: clock-pin run reproduces flop internal power within {drift * 1e9:.3f} nW")

        groups = defaultdict(Sum)
        order = []

        def put(group, name, internal, switching, leakage, share=1.0):
            if group not in groups:
                order.append(group)
            groups[group].add(internal, switching, leakage, share)

        standard = 0.0
        spare_clock = defaultdict(float)
        for name, (cell, internal, switching, leakage, total) in power.items():
            if cell == MACRO:
                continue
            standard += total
            if name not in design.cells:
                if total:
                    fail(f"{run}: {name} draws power but is not in the netlist")
                continue
            if not design.pins[name]:
                continue
            if name in spares:
                # Keep a spare flop's clock pins in its spare group
                put(f"spare cells: {spares[name]}", name, internal, switching, leakage)
                if clock_pins is not None and name in clock_pins:
                    spare_clock[f"spare cells: {spares[name]}"] += clock_pins[name][1]
            elif name in clock_tree:
                put("clock: tree buffers and wires", name, internal, switching, leakage)
            elif design.gate(name):
                put("clock: clock gates", name, internal, switching, leakage)
            elif design.flop(name):
                if clock_pins is None:
                    put("flops (clock pins and data)", name, internal, switching, leakage)
                else:
                    clock = clock_pins[name][1]
                    put("clock: flop clock pins", name, clock, 0.0, 0.0)
                    put("flops: data part", name, internal - clock, switching, leakage)
            elif name in holds:
                put(f"hold buffers: {holds[name]}", name, internal, switching, leakage)
            else:
                for label, share in shares[name].items():
                    put(f"logic: {label}", name, internal, switching, leakage, share)

        # Estimate the bank clock pins
        energy = liberty[MACRO].get("clock_values")
        bank_clock = None
        if energy:
            clock_pin = liberty[MACRO]["clock_pin"]
            rates = [activity.get(f"{name}.{clock_pin}") for name in macros]
            if all(rates):
                bank_clock = sum(rate[0] for rate in rates) * sum(energy) / len(energy) * 1e-12
        macro_total = sum(power[name][4] for name in macros)

        summed = sum(group.total for group in groups.values())
        say(f"{run}: standard cells {standard * 1e3:.3f} mW, groups sum to {summed * 1e3:.3f} mW")
        if spares:
            spare_power = sum(power[name][4] for name in spares)
            spare_groups = [group for group in groups if group.startswith("spare cells:")]
            spare_sum = sum(groups[group].total for group in spare_groups)
            spare_count = sum(groups[group].count for group in spare_groups)
            say(f"{run}: spare cells {spare_power * 1e3:.4f} mW in {len(spares)} cells, spare groups sum to "
                f"{spare_sum * 1e3:.4f} mW in {spare_count:.0f} cells, of it spare flop clock pins "
                + ("n/a" if clock_pins is None else f"{sum(spare_clock.values()) * 1e3:.4f} mW"))
            if spare_count != len(spares) or abs(spare_sum - spare_power) > 1e-6 * max(spare_power, 1e-9) + 1e-12:
                fail(f"{run}: spare groups do not add up to the spare cells")
            for group in sorted(spare_groups):
                entry = groups[group]
                clock = f", clock pins {spare_clock[group] * 1e3:.4f}" if group in spare_clock else ""
                say(f"{run}: {group}: {entry.count:.0f} cells, internal {entry.internal * 1e3:.4f}, switching "
                    f"{entry.switching * 1e3:.4f}, leakage {entry.leakage * 1e3:.4f}, total {entry.total * 1e3:.4f} mW"
                    + clock)
        if abs(summed - standard) > 1e-6 * max(standard, 1e-9) + 1e-9:
            fail(f"{run}: groups do not add up to the standard-cell total")

        # Standard cells by threshold voltage, and the repair buffers
        by_vt = defaultdict(Sum)
        repaired = Sum()
        for name in design.cells:
            cell, internal, switching, leakage, _ = power[name]
            if cell == MACRO:
                continue
            by_vt[vt_of(cell) or "other"].add(internal, switching, leakage)
            if name in repair:
                repaired.add(internal, switching, leakage)
        for vt in ("SL", "L", "R", "other"):
            if vt not in by_vt:
                continue
            entry = by_vt[vt]
            label = VT_NAMES.get(vt, "other")
            say(f"{run}: {label} cells: {entry.count:.0f}, internal {entry.internal * 1e3:.3f}, switching "
                f"{entry.switching * 1e3:.3f}, leakage {entry.leakage * 1e3:.4f}, total {entry.total * 1e3:.3f} mW")
            rows.append({"run": run, "section": "threshold voltage", "group": f"{label} cells", "count": round(entry.count),
                         "internal_mw": milliwatts(entry.internal), "switching_mw": milliwatts(entry.switching),
                         "leakage_mw": leakage_mw(entry.leakage), "total_mw": milliwatts(entry.total), "note": ""})
        say(f"{run}: repair buffers: {repaired.count:.0f}, internal {repaired.internal * 1e3:.3f}, switching "
            f"{repaired.switching * 1e3:.3f}, leakage {repaired.leakage * 1e3:.4f}, total {repaired.total * 1e3:.3f} mW")
        rows.append({"run": run, "section": "buffers", "group": "repair buffers", "count": round(repaired.count),
                     "internal_mw": milliwatts(repaired.internal), "switching_mw": milliwatts(repaired.switching),
                     "leakage_mw": leakage_mw(repaired.leakage), "total_mw": milliwatts(repaired.total), "note": ""})

        # What the LVT and SLVT cells outside the clock network and the buffers draw over RVT
        if args.rvt:
            rvt = read_instances(os.path.join(args.rvt, f"rvt_{run}.tsv"))
            lost = [name for name in swaps if name not in rvt or rvt[name][0] != swaps[name]]
            if lost:
                fail(f"{run}: {len(lost)} listed cells are not at RVT in the estimate, first {lost[0]}")
            changed = [name for name in design.cells if name not in swaps and name in rvt and rvt[name][0] != power[name][0]]
            if changed:
                fail(f"{run}: {len(changed)} cells changed master in the estimate without being listed, first {changed[0]}")
            extra = {"SL": Sum(), "L": Sum(), "rest": Sum()}
            standard_rvt = 0.0
            for name, (cell, internal, switching, leakage, total) in power.items():
                if cell == MACRO:
                    continue
                if name not in rvt:
                    if total:
                        fail(f"{run}: {name} draws power but is not in the RVT estimate")
                    continue
                standard_rvt += rvt[name][4]
                key = vt_of(cell) if name in swaps else "rest"
                extra[key].add(internal - rvt[name][1], switching - rvt[name][2], leakage - rvt[name][3])
            summed_extra = sum(entry.total for entry in extra.values())
            say(f"{run}: at RVT the standard cells draw {standard_rvt * 1e3:.3f} mW, {summed_extra * 1e3:.3f} mW less")
            if abs(summed_extra - (standard - standard_rvt)) > 1e-6 * max(standard, 1e-9) + 1e-9:
                fail(f"{run}: the RVT differences do not add up")
            for key, label in (("SL", "SLVT cells given RVT"), ("L", "LVT cells given RVT"), ("rest", "cells kept")):
                entry = extra[key]
                count = entry.count if key != "rest" else 0
                say(f"{run}: over RVT, {label}" + (f" ({count:.0f})" if count else "")
                    + f": internal {entry.internal * 1e3:.3f}, switching {entry.switching * 1e3:.3f}, "
                    f"leakage {entry.leakage * 1e3:.4f}, total {entry.total * 1e3:.3f} mW")
                rows.append({"run": run, "section": "over RVT", "group": label, "count": round(count) if count else "",
                             "internal_mw": milliwatts(entry.internal), "switching_mw": milliwatts(entry.switching),
                             "leakage_mw": leakage_mw(entry.leakage), "total_mw": milliwatts(entry.total), "note": ""})

        for group in sorted(order, key=lambda key: (key.split(":")[0], -groups[key].total)):
            entry = groups[group]
            note = f"clock pins {milliwatts(spare_clock[group])} mW" if group in spare_clock else ""
            rows.append({"run": run, "section": "groups", "group": group, "count": round(entry.count),
                         "internal_mw": milliwatts(entry.internal), "switching_mw": milliwatts(entry.switching),
                         "leakage_mw": leakage_mw(entry.leakage), "total_mw": milliwatts(entry.total), "note": note})
        rows.append({"run": run, "section": "groups", "group": "standard cells", "count": "",
                     "internal_mw": milliwatts(sum(g.internal for g in groups.values())),
                     "switching_mw": milliwatts(sum(g.switching for g in groups.values())),
                     "leakage_mw": leakage_mw(sum(g.leakage for g in groups.values())),
                     "total_mw": milliwatts(standard), "note": ""})
        rows.append({"run": run, "section": "groups", "group": "bank clock pins (in the macro power)",
                     "count": len(macros), "internal_mw": milliwatts(bank_clock), "switching_mw": "n/a",
                     "total_mw": milliwatts(bank_clock),
                     "note": f"estimated from the macro Liberty; macro total {macro_total * 1e3:.3f} mW"})

        # Sum flops by register group
        registers = defaultdict(lambda: {"count": 0, "total": 0.0, "clock": 0.0, "gates": set(),
                                         "changes": [], "cycles": []})
        for name in flops:
            entry = registers[register_group(name)]
            entry["count"] += 1
            entry["total"] += power[name][4]
            entry["clock"] += clock_pins[name][1] if clock_pins else 0.0
            if gate_of[name]:
                entry["gates"].add(gate_of[name])
            clock_rate = activity.get(f"{name}.CLK")
            output_rate = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if clock_rate and output_rate and clock_rate[0] > 0:
                entry["changes"].append(2 * output_rate[0] / clock_rate[0])
        for group, entry in sorted(registers.items(), key=lambda item: -item[1]["clock" if clock_pins else "total"]):
            entry["enable"] = None
            entry["saving"] = None
            if entry["gates"]:
                ratios = [gate_ratio(activity, gate) for gate in entry["gates"]]
                note = f"gated by {len(ratios)}; GCLK/CLK " + (
                    "n/a" if None in ratios else f"{sum(ratios) / len(ratios):.3f}")
            else:
                # A written bit changes half the time on random data
                changes = entry["changes"]
                if changes and len(changes) == entry["count"]:
                    entry["enable"] = min(1.0, max(max(changes), 2 * sum(changes) / len(changes)))
                if clock_pins and entry["enable"] is not None:
                    entry["saving"] = entry["clock"] * (1 - entry["enable"])
                note = "ungated; enable estimate " + (
                    "n/a" if entry["enable"] is None else f"{entry['enable']:.3f}")
                note += "; gating saves " + ("n/a" if entry["saving"] is None else f"{entry['saving'] * 1e3:.3f} mW")
            rows.append({"run": run, "section": "registers", "group": group, "count": entry["count"],
                         "internal_mw": milliwatts(entry["clock"]) if clock_pins else "n/a",
                         "switching_mw": "", "total_mw": milliwatts(entry["total"]), "note": note})

        # List the clock gates
        for gate in sorted(gates, key=lambda name: (unit_of(name), name)):
            enable = activity.get(f"{gate}.ENA")
            ratio = gate_ratio(activity, gate)
            served = sum(1 for name in flops if gate_of[name] == gate)
            rows.append({"run": run, "section": "gates", "group": gate, "count": served,
                         "internal_mw": milliwatts(power[gate][1]), "switching_mw": milliwatts(power[gate][2]),
                         "total_mw": milliwatts(power[gate][4]),
                         "note": f"{unit_of(gate)}; ENA duty "
                         + ("n/a" if enable is None else f"{enable[1]:.3f}")
                         + "; GCLK/CLK " + ("n/a" if ratio is None else f"{ratio:.3f}")})
        reports.append((run, groups, order, standard, bank_clock, macro_total, registers, len(gated), len(flops)))

    # Print the tables
    for run, groups, order, standard, bank_clock, macro_total, registers, gated_count, flop_count in reports:
        print(f"\n{run}: standard cells {standard * 1e3:.3f} mW")
        print(f"{'group':58} {'cells':>7} {'internal':>9} {'switching':>9} {'total':>9}")
        for group in sorted(order, key=lambda key: (key.split(":")[0], -groups[key].total)):
            entry = groups[group]
            print(f"{group:58} {round(entry.count):7d} {milliwatts(entry.internal):>9} "
                  f"{milliwatts(entry.switching):>9} {milliwatts(entry.total):>9}")
        print(f"{'bank clock pins (macro, estimated)':58} {len(macros):7d} {milliwatts(bank_clock):>9} "
              f"{'n/a':>9} {milliwatts(bank_clock):>9}   of {macro_total * 1e3:.3f} mW macro power")
        print(f"{run}: {gated_count} of {flop_count} flops behind a clock gate "
              f"({100 * gated_count / flop_count:.1f}%)")

        print(f"\n{run}: clock gates by type")
        print(f"{'gate':52} {'gates':>5} {'flops':>6} {'ENA duty':>9} {'GCLK/CLK':>9}")
        types = defaultdict(list)
        for gate in gates:
            types[gate_type(gate)].append(gate)
        for kind, members in sorted(types.items(), key=lambda item: (unit_of(item[0]), item[0])):
            duties = [activity_of[run].get(f"{gate}.ENA") for gate in members]
            ratios = [gate_ratio(activity_of[run], gate) for gate in members]
            served = sum(1 for name in flops if gate_of[name] in members)
            duty = "n/a" if None in duties else f"{sum(d[1] for d in duties) / len(duties):.3f}"
            ratio = "n/a" if None in ratios else f"{sum(ratios) / len(ratios):.3f}"
            print(f"{kind:52} {len(members):5d} {served:6d} {duty:>9} {ratio:>9}")

        print(f"\n{run}: ungated register groups by clock-pin power")
        print(f"{'register group':44} {'flops':>6} {'clock pins':>10} {'total':>9} {'enable':>7} {'saving':>9}")
        ungated = [(group, entry) for group, entry in registers.items() if not entry["gates"]]
        ungated.sort(key=lambda item: -(item[1]["clock"] if clock_pins else item[1]["total"]))
        for group, entry in ungated[:25]:
            enable = "n/a" if entry["enable"] is None else f"{entry['enable']:.3f}"
            print(f"{group:44} {entry['count']:6d} {milliwatts(entry['clock'] if clock_pins else None):>10} "
                  f"{milliwatts(entry['total']):>9} {enable:>7} {milliwatts(entry['saving']):>9}")

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["run", "section", "group", "count", "internal_mw",
                                                    "switching_mw", "leakage_mw", "total_mw", "note"])
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
