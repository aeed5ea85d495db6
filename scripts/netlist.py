"""Reader of flat structural Verilog netlists and of the scan chain list."""

import re


class Netlist:
    """Instances, assigns and ports of the one module in a flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        self.instances = {}
        self.assigns = {}
        self.ports = {}
        keywords = {"module", "input", "output", "inout", "wire", "endmodule"}
        statement_pattern = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
        pin_pattern = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "assign":
                left, _, right = words[1].partition("=")
                self.assigns[clean(left)] = clean(right)
                continue
            if words[0] in ("input", "output", "inout"):
                for name in words[1].split(","):
                    name = name.split()[-1]
                    self.ports[clean(name)] = words[0]
                continue
            if words[0] in keywords:
                continue
            match = statement_pattern.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {pin: clean(net) for pin, net in pin_pattern.findall(body + " ")}
            self.instances[clean(name)] = (master, pins)

    def masters(self):
        counts = {}
        for master, _ in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts


def split_statements(text):
    """Split module text at semicolons that lie outside escaped names."""
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            statements.append(text[start:position])
            start = position + 1
        position += 1
    return statements


def clean(name):
    """A net or instance name without the escape and its closing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_chains(path):
    """Chains of a chain list: [{'index', 'in', 'out', 'domain', 'length', 'flops'}]."""
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+in\s+(\S+)\s+out\s+(\S+)\s+domain\s+(\S+)\s+length\s+(\d+)\s*$")
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "in": match.group(2), "out": match.group(3),
                           "domain": match.group(4), "length": int(match.group(5)), "flops": []})
        elif line.startswith(" ") and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(line.strip())
        else:
            raise SystemExit("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit("%s: chain %d lists %d flops for a length of %d" % (
                path, chain["index"], len(chain["flops"]), chain["length"]))
    return chains
