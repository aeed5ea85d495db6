#!/usr/bin/env python3
"""Changed fan-in cones of a resynthesized netlist, as edits of the routed database."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
SIZE = re.compile(r"(x\d+|xp\d+)?(_ASAP7_75t_\w+)$")


def function_of(master):
    """The master's logic function, without drive strength or threshold voltage."""
    return SIZE.sub("", master)
CLOCK_PINS = {"CLK", "clk"}


def say(message):
    print("eco-cones: %s" % message, flush=True)


def read_directions(lef_paths):
    """{master: {pin: direction}} from the LEF macros."""
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def read_functions(liberty_paths, masters):
    """{master: {output pin: function text}} from Liberty, for the masters asked for."""
    import gzip
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """A Python expression of the Liberty function over the dict v, before the mask."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def read_netlist(path):
    """Ports {name: direction} (bits expanded) and instances {name: (master, {pin: net})}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text[text.index(";") + 1:]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            width = re.match(r"(input|output)\s+\[(\d+):(\d+)\]\s+(\S+)", statement)
            if width:
                high, low, name = int(width.group(2)), int(width.group(3)), width.group(4)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = words[0]
            else:
                ports[net_name(words[1])] = words[0]
            continue
        if words[0] == "assign":
            raise SystemExit("eco-cones: %s: assign statements are not read" % path)
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco-cones: %s: cannot read %r" % (path, statement[:120]))
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s{}]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        # Expand bus connections, most significant bit first
        for pin, items in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", connections):
            nets = [net_name(item) for item in items.split(",")]
            for index, net in enumerate(nets):
                pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\w+\[\d+:\d+\])\s*\)", connections):
            raise SystemExit("eco-cones: %s: part-select %s on %s is not read" % (path, net, pin))
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    """A flat netlist with a structural identity for every net."""

    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit("eco-cones: no LEF for %s" % master)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit("eco-cones: %s has no pin %s" % (master, pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.ids = {}
        self.table = {}

    def boundary(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master))

    def identity(self, net):
        """A number shared by every net of either netlist with the same structure behind it."""
        if net in self.ids:
            return self.ids[net]
        driver = self.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "port":
            key = ("port", net)
        else:
            name, pin = driver
            master, pins = self.instances[name]
            if self.boundary(name):
                key = ("register", name, pin)
            elif TIE.match(master):
                key = ("tie", master[:6])
            elif BUFFER.match(master):
                (source,) = [n for p, n in pins.items() if self.directions[master][p] != "output"]
                number = self.identity(source)
                self.ids[net] = number
                return number
            else:
                inputs = tuple(sorted((p, self.identity(n)) for p, n in pins.items()
                                      if self.directions[master][p] != "output"))
                key = ("gate", function_of(master), pin, inputs)
        number = self.table.setdefault(key, len(self.table))
        self.ids[net] = number
        return number

    def simulate(self, functions, values, mask):
        """Bit-parallel values of every net driven by a gate, from the leaf values given by identity key."""
        self.values = {}
        compiled = {}

        def value(net):
            if net in self.values:
                return self.values[net]
            driver = self.driver.get(net)
            if driver is None:
                result = values.setdefault(("undriven", net), 0)
            elif driver[0] == "port":
                result = values[("port", net)]
            else:
                name, pin = driver
                master, pins = self.instances[name]
                if self.boundary(name):
                    result = values[("register", name, pin)]
                elif TIE.match(master):
                    result = mask if master.startswith("TIEHI") else 0
                else:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile_function(functions[master][pin])
                    inputs = {p: value(n) for p, n in pins.items() if self.directions[master][p] != "output"}
                    result = eval(compiled[key], {}, {"v": inputs}) & mask
            self.values[net] = result
            return result

        for net in list(self.driver):
            value(net)

    def leaves(self):
        """Identity keys of every register output and input port."""
        keys = [("port", name) for name, direction in self.ports.items() if direction == "input"]
        for name, (master, pins) in self.instances.items():
            if self.boundary(name):
                for pin, net in pins.items():
                    if self.directions[master][pin] == "output":
                        keys.append(("register", name, pin))
        return keys

    def endpoints(self):
        """{(instance or 'port', pin or port name): net} of register inputs and output ports."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] != "output" and pin not in CLOCK_PINS:
                    found[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                found[("port", name)] = name
        return found


def truth_table(function, inputs):
    """On-set rows of a function over the inputs, for a BLIF cover."""
    code = compile_function(function)
    rows = []
    for number in range(1 << len(inputs)):
        v = {pin: (number >> index) & 1 for index, pin in enumerate(inputs)}
        if eval(code, {}, {"v": v}) & 1:
            rows.append("".join(str((number >> index) & 1) for index in range(len(inputs))))
    return rows


class Prover:
    """Combinational equivalence of a net of each netlist, by ABC's SAT on a miter."""

    def __init__(self, functions, work):
        self.functions = functions
        self.work = work
        self.tables = {}
        self.count = 0

    def cone(self, netlist, net, prefix, lines, seen, inputs):
        label = prefix + net
        if label in seen:
            return seen[label]
        driver = netlist.driver.get(net)
        if driver is None:
            name = "undriven_" + net
            inputs.add(name)
        elif driver[0] == "port":
            name = "port_" + net
            inputs.add(name)
        elif netlist.boundary(driver[0]):
            name = "reg_%s_%s" % driver
            inputs.add(name)
        else:
            master, pins = netlist.instances[driver[0]]
            if TIE.match(master):
                name = label
                lines.append(".names %s" % name)
                if master.startswith("TIEHI"):
                    lines.append("1")
            else:
                name = self.gate(netlist, driver, label, lines,
                                 lambda net: self.cone(netlist, net, prefix, lines, seen, inputs))
        seen[label] = name
        return name

    def gate(self, netlist, driver, label, lines, source):
        """A BLIF cover of one gate's output, its inputs named by source."""
        master, pins = netlist.instances[driver[0]]
        order = sorted(p for p in pins if netlist.directions[master][p] != "output")
        sources = [source(pins[p]) for p in order]
        key = (master, driver[1])
        if key not in self.tables:
            self.tables[key] = truth_table(self.functions[master][driver[1]], order)
        lines.append(".names %s %s" % (" ".join(sources), label))
        lines.extend("%s 1" % row for row in self.tables[key])
        return label

    def patch_cone(self, patch, net, old, old_ends, lines, seen, inputs):
        """The patch netlist's net, with its inputs taken to the old netlist's cones or register leaves."""
        label = "p_" + net
        if label in seen:
            return seen[label]
        driver = patch.driver.get(net)
        if driver is None:
            raise SystemExit("eco-cones: the patch's net %s has no driver" % net)
        if driver[0] == "port":
            if net.startswith("old:"):
                instance, pin = net[4:].rsplit("/", 1)
                name = self.cone(old, old_ends[(instance, pin)], "o_", lines, seen, inputs)
            else:
                name = "reg_%s_%s" % tuple(net.rsplit("/", 1))
                inputs.add(name)
        else:
            name = self.gate(patch, driver, label, lines,
                             lambda net: self.patch_cone(patch, net, old, old_ends, lines, seen, inputs))
        seen[label] = name
        return name

    def patched(self, new, new_net, patch, output, old, old_ends):
        """Whether the patch's output equals the new netlist's net."""
        lines, seen, inputs = [], {}, set()
        first = self.cone(new, new_net, "n_", lines, seen, inputs)
        second = self.patch_cone(patch, output, old, old_ends, lines, seen, inputs)
        return self.prove(first, second, lines, inputs, output)

    def equal(self, new, new_net, old, old_net):
        lines, seen, inputs = [], {}, set()
        first = self.cone(new, new_net, "n_", lines, seen, inputs)
        second = self.cone(old, old_net, "o_", lines, seen, inputs)
        return self.prove(first, second, lines, inputs, new_net)

    def prove(self, first, second, lines, inputs, label):
        lines.append(".names %s %s miter" % (first, second))
        lines.extend(["10 1", "01 1"])
        self.count += 1
        path = os.path.join(self.work, "miter.blif")
        with open(path, "w") as out:
            out.write(".model miter\n.inputs %s\n.outputs miter\n" % " ".join(sorted(inputs) or ["unused"]))
            out.write("\n".join(lines) + "\n.end\n")
        result = subprocess.run(["yosys-abc", "-c", "read_blif %s; strash; sat" % path],
                                capture_output=True, text=True, timeout=600)
        if "UNSATISFIABLE" in result.stdout:
            return True
        if "SATISFIABLE" in result.stdout:
            return False
        raise SystemExit("eco-cones: the proof of %s gave no answer:\n%s" % (
            label, result.stdout[-400:] + result.stderr[-400:]))


def copy_cones(old, new, ends, patterns, bits, prover=None, refused=None):
    """Gates of the new netlist to copy for the endpoints, cut where an old net has the same values."""
    by_value = defaultdict(list)
    for net, value in old.values.items():
        driver = old.driver.get(net)
        if driver is not None and driver[0] != "port":
            by_value[value].append(net)
    lowest = bits // 64

    gates = {}
    cuts = {}
    refs = {}

    def reference(net):
        """How the database finds this net of the new netlist."""
        if net in refs:
            return refs[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("eco-cones: %s has no driver in the new netlist" % net)
        if driver[0] == "port":
            ref = "port:%s" % net
        elif new.boundary(driver[0]):
            ref = ("db:%s/%s" if driver[0] in old.instances else "new:%s/%s") % driver
        else:
            value = new.values[net]
            count = bin(value).count("1")
            matches = by_value.get(value, []) if lowest <= count <= bits - lowest else []
            if net in refused:
                matches = []
            if matches and prover is not None and not prover.equal(new, net, old, sorted(matches)[0]):
                refused.add(net)
                matches = []
            if matches:
                chosen = sorted(matches)[0]
                cuts[net] = chosen
                name, pin = old.driver[chosen]
                ref = ("db:%s/%s" % (name, pin)) if not old.boundary(name) else ("db:%s/%s" % (name, pin))
            else:
                name, pin = driver
                master, pins = new.instances[name]
                gates[name] = (master, {p: (n if new.directions[master][p] == "output" else None)
                                        for p, n in pins.items()})
                for p, n in pins.items():
                    if new.directions[master][p] != "output":
                        gates[name][1][p] = reference(n)
                    else:
                        gates[name][1][p] = "new:%s/%s" % (name, p)
                ref = "new:%s/%s" % driver
        refs[net] = ref
        return ref

    chosen = {}
    for key, net in sorted(ends.items()):
        if key[0] == "port":
            continue
        if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns):
            chosen[key] = reference(net)
    return chosen, gates, cuts


def tcl(value):
    """A Tcl word for a string, list or dict, every string in braces."""
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl(key), tcl(item)) for key, item in value.items())
    if isinstance(value, list):
        return "{%s}" % " ".join(tcl(item) for item in value)
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit("eco-cones: cannot write %r for Tcl" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--endpoints", nargs="*", default=[], help="patterns of the endpoints to patch")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--bits", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", help="gate-level patch netlist of endpoints kept out of the copied cones")
    parser.add_argument("--clock-from", required=True, help="register whose clock and scan enable the new registers take")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--output", required=True, help="edit list for the database")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    say("%s: %d instances, %s: %d instances" % (args.old, len(old.instances), args.new, len(new.instances)))

    # Share one identity table, so that equal structures get equal numbers
    new.table = old.table
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    for net in old_ends.values():
        old.identity(net)
    changed = []
    added = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
        elif new.identity(net) != old.identity(old_ends[key]):
            changed.append(key)
    removed = sorted(set(old_ends) - set(new_ends))
    say("%d endpoints: %d new, %d structurally changed, %d gone" % (
        len(new_ends), len(added), len(changed), len(removed)))
    by_unit = defaultdict(int)
    for name, pin in changed:
        by_unit[name.split(".")[0]] += 1
    say("changed by unit: %s" % ", ".join("%s %d" % item for item in sorted(by_unit.items())))
    for key in added[:20]:
        say("new endpoint %s/%s" % key)

    # Simulate both netlists from the same random register and port values
    import random
    generator = random.Random(args.seed)
    mask = (1 << args.bits) - 1
    masters = {master for netlist in (old, new) for master, _ in netlist.instances.values()}
    functions = read_functions(args.liberty, masters)
    values = {}
    for key in sorted(set(old.leaves()) | set(new.leaves())):
        values[key] = generator.getrandbits(args.bits)
    old.simulate(functions, values, mask)
    new.simulate(functions, values, mask)
    say("simulated %d patterns on %d and %d nets" % (args.bits, len(old.values), len(new.values)))

    # Check the endpoints that the patterns name against the simulation
    patterns = args.endpoints or ["*"]
    differ = [key for key, net in sorted(new_ends.items()) if key in old_ends and key[0] != "port"
              and new.values.get(net) != old.values.get(old_ends[key])]
    say("%d endpoints differ in value, %d of them outside the patterns: %s" % (
        len(differ), len([key for key in differ if not any(fnmatch.fnmatchcase(key[0], p) for p in patterns)]),
        ", ".join("%s/%s" % key for key in differ[:12])))

    work = os.path.dirname(os.path.abspath(args.output))
    prover = Prover(functions, work)

    # Prove the patch's outputs against the new netlist
    patch = None
    patched_ends = {}
    if args.patch:
        patch = Netlist(args.patch, directions)
        patch_masters = {master for master, _ in patch.instances.values()} - set(functions)
        functions.update(read_functions(args.liberty, patch_masters))
        for name, direction in sorted(patch.ports.items()):
            if direction != "output":
                continue
            instance, pin = name.rsplit("/", 1)
            if (instance, pin) not in new_ends or (instance, pin) not in old_ends:
                raise SystemExit("eco-cones: the patch drives %s, which is no endpoint of both netlists" % name)
            if not prover.patched(new, new_ends[(instance, pin)], patch, name, old, old_ends):
                raise SystemExit("eco-cones: the patch's %s differs from the new netlist" % name)
            patched_ends[(instance, pin)] = name
        say("%s: %d outputs proved equal to the new netlist, %d gates" % (
            args.patch, len(patched_ends), len(patch.instances)))
    patterns = [pattern for pattern in patterns]
    refused = set()
    chosen, gates, cuts = copy_cones(old, new, new_ends, patterns, args.bits, prover, refused)
    say("%d endpoints patched, %d gates copied, %d cuts onto old nets proved equal, %d candidates refused by the "
        "proof, %d proofs" % (len(chosen), len(gates), len(cuts), len(refused), prover.count))
    overlap = set(chosen) & set(patched_ends)
    if overlap:
        raise SystemExit("eco-cones: endpoints both copied and patched: %s" % sorted(overlap)[:4])

    # Write the edit list
    def database_ref(ref):
        """Registers of the old netlist are in the database, the rest is new."""
        kind, rest = ref.split(":", 1)
        instance = rest.rsplit("/", 1)[0]
        if kind == "new" and instance in old.instances and old.boundary(instance):
            return "db:" + rest
        return ref

    instances = []
    for name, (master, pins) in sorted(gates.items()):
        instances.append({"name": "eco_" + name, "master": master,
                          "pins": {pin: database_ref(ref) for pin, ref in sorted(pins.items())}})
    registers = []
    for key in sorted(added):
        name = key[0]
        master, pins = new.instances[name]
        connections = {"CLK": "db:%s/CLK" % args.clock_from, "SE": "db:%s/SE" % args.clock_from}
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                continue
            if new.directions[master][pin] == "output":
                connections[pin] = "new:%s/%s" % (name, pin)
            else:
                connections[pin] = database_ref(chosen[(name, pin)])
        registers.append({"name": name, "master": args.scan_master, "synthesized": master, "pins": connections})
    if patch is not None:
        for name, (master, pins) in sorted(patch.instances.items()):
            connections = {}
            for pin, net in pins.items():
                driver = patch.driver.get(net)
                if driver is not None and driver[0] == "port":
                    connections[pin] = "db:" + net[4:] if net.startswith("old:") else database_ref("new:" + net)
                else:
                    connections[pin] = "new:patch/%s" % net
            instances.append({"name": "eco_patch_" + name, "master": master, "pins": connections})
    endpoints = [{"pin": "%s/%s" % key, "net": database_ref(ref)} for key, ref in sorted(chosen.items())
                 if key[0] in old.instances]
    endpoints += [{"pin": "%s/%s" % key, "net": "new:patch/%s" % name} for key, name in sorted(patched_ends.items())]
    edits = {"instances": instances, "registers": registers, "endpoints": endpoints,
             "cuts": {net: old_net for net, old_net in sorted(cuts.items())}}
    with open(args.output, "w") as out:
        json.dump(edits, out, indent=1)
    with open(os.path.splitext(args.output)[0] + ".tcl", "w") as out:
        out.write("# Generated by eco/cones.py, do not edit\nset edits %s\n" % tcl(edits))
    say("%s: %d gates, %d registers, %d endpoints reconnected" % (
        args.output, len(instances), len(registers), len(endpoints)))


if __name__ == "__main__":
    main()
