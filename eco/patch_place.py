#!/usr/bin/env python3
"""Spare cell assignment of an ECO patch on a routed database."""

import argparse
import fnmatch
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
SCAN_PINS = {"SI"}
CLOCK_PINS = {"CLK"}
FLOP_SETUP = 50.0
SPARE_CLOCK_EARLY = 60.0

NEAREST_SPARES = 40

# Delay model of the x1 spare cells at SS: intrinsic delay in ps and ps per fF of load
# Fitted to the flow's timing of a first routed patch. Wires count 0.3 fF per um of half
# perimeter and every pin 0.6 fF. A stage's output slew is twice its load delay, and a quarter of
# the input slew adds to the delay.
CELL_DELAY = {"inv": (12.0, 5.5), "nand2": (15.0, 6.5), "nor2": (18.0, 8.5),
              "aoi21": (20.0, 8.5), "oai21": (20.0, 8.0), "flop": (140.0, 6.0)}
WIRE_FF_PER_UM = 0.3
PIN_FF = 0.6
SLEW_PER_PS = 2.0
SLEW_SHARE = 0.25
OUTPUT_PINS = {"Y", "QN"}

# Annealing of the assignment
ANNEAL_SEEDS = (1, 2, 3, 4)
ANNEAL_STEPS = 30000
ANNEAL_REACH = 12
ANNEAL_START = 200.0
ANNEAL_END = 0.5
ANNEAL_COOLING = 0.9997

# Price in um of wire of an island left without a spare of some type
EMPTIED_ISLAND_PRICE = 40.0

# Slack that the assignment aims to keep at every endpoint of the model, and its price in um of wire
TARGET_SLACK = 60.0
SLACK_PRICE = 20.0


def say(message):
    print("eco-patch: %s" % message, flush=True)


def fail(message):
    print("eco-patch: FAIL: %s" % message, flush=True)
    sys.exit(1)


def def_name(name):
    """A netlist or chain-file name as the database writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def flow_setting(settings, name):
    """A list variable of the flow settings, read by tclsh."""
    script = "set ::env(FLOW_HOME) {}; source {%s}; puts [join $%s \\n]" % (settings, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail("cannot read %s from %s: %s" % (name, settings, result.stderr.strip()))
    return result.stdout.split()


def read_def(path):
    """Units, components, nets with their pins, and the layers of each net's wires."""
    components = {}
    nets = {}
    upper = set()
    section = None
    units = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                continue
            elif words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                index = words.index("(")
                components[words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                    routing = False
                if current is None:
                    continue
                if not routing:
                    head = line.split(" + ", 1)[0] if " + " in line else line
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((inst, pin))
                    if "+" in words:
                        routing = True
                        continue
                    continue
                if any(word in ("M6", "M7") or word.startswith(("VIA56", "VIA67")) for word in words):
                    upper.add(current)
    if units is None:
        fail("%s has no UNITS line" % path)
    return units, components, nets, upper


def read_patch(path):
    """Cells of a flat structural netlist: name, master and pin connections."""
    cells = []
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        fail("%s has assign statements, which the patch cannot take" % path)
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    return cells


def read_binding(path):
    """Port bit to (kind, release instance, pin)."""
    binding = {}
    for line in open(path):
        line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        words = line.split()
        if not words:
            continue
        port, kind, target = words
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        bits = [(port, None)]
        if match:
            bits = [("%s[%d]" % (match.group(1), bit), bit)
                    for bit in range(int(match.group(2)), int(match.group(3)) + 1)]
        for name, bit in bits:
            pin = target.replace("#", str(bit)) if bit is not None else target
            if kind == "clock":
                binding[name] = (kind, None, None)
                continue
            inst, _, pin_name = pin.rpartition("/")
            binding[name] = (kind, def_name(inst), pin_name)
    return binding


def read_budgets(path):
    """Input and output delays of the patch constraints as (kind, pattern, ps, period of their clock)."""
    budgets = []
    periods = {}
    for line in open(path):
        match = re.match(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"^\s*set_(input|output)_delay\s+(\S+)\s+-clock\s+(\S+)\s.*get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            if match.group(3) not in periods:
                fail("%s: clock %s is not created before its delays" % (path, match.group(3)))
            for pattern in match.group(4).split():
                budgets.append((match.group(1), pattern, float(match.group(2)), periods[match.group(3)]))
    if "clk" not in periods:
        fail("%s has no clock clk" % path)
    return budgets, periods["clk"]


def read_chains(path):
    """Chains in shift order: number to (domain, flops)."""
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"^chain (\d+) .* domain (\S+) length (\d+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = (match.group(2), [])
        elif current is not None and re.match(r"^\s+\S+$", line):
            chains[current][1].append(def_name(line.strip()))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True, help="patch netlist from synthesis")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the release")
    parser.add_argument("--settings", required=True, help="flow settings, for the spare mix and the scan flops")
    parser.add_argument("--budgets", required=True, help="constraints of the patch boundary")
    parser.add_argument("--prefix", default="eco_mask_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    spare_mix = flow_setting(args.settings, "spare_mix")
    spare_masters = {spare_mix[i]: spare_mix[i + 1] for i in range(0, len(spare_mix), 3)}
    scan_flops = flow_setting(args.settings, "scan_flops")
    scan_twins = {scan_flops[i]: scan_flops[i + 1] for i in range(0, len(scan_flops), 2)}
    scan_enable = flow_setting(args.settings, "scan_enable_port")[0]
    type_of = {master: kind for kind, master in spare_masters.items()}
    for plain, scan in scan_twins.items():
        if scan in type_of:
            type_of[plain] = type_of[scan]

    say("reading %s" % args.def_path)
    units, components, nets, upper = read_def(args.def_path)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    say("%d components, %d nets, %d with wires on M6 or M7" % (len(components), len(nets), len(upper)))

    def place(inst):
        _, x, y = components[inst]
        return (x / units, y / units)

    # Free spares by type
    free = defaultdict(list)
    islands = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        island, kind = int(match.group(1)), match.group(2)
        free[kind].append(name)
        islands[name] = island
    for name in list(islands):
        tie = "spare_%d_low" % islands[name]
        connected = [pin for inst, pin in nets.get(tie, []) if inst == name]
        if not connected:
            fail("spare %s has no pin on its tie net %s" % (name, tie))
    say("free spares: %s" % ", ".join("%d %s" % (len(free[kind]), kind) for kind in sorted(free)))

    # Patch cells and their types
    cells = read_patch(args.patch)
    for cell in cells:
        if cell["master"] not in type_of:
            fail("patch cell %s is a %s, which no spare gives" % (cell["name"], cell["master"]))
        cell["type"] = type_of[cell["master"]]
    counts = defaultdict(int)
    for cell in cells:
        counts[cell["type"]] += 1
    for kind, count in counts.items():
        if count > len(free[kind]):
            fail("the patch needs %d %s, the layout has %d free" % (count, kind, len(free[kind])))
    say("patch: %d cells (%s)" % (len(cells), ", ".join("%d %s" % (counts[k], k) for k in sorted(counts))))

    # Release nets of the ports
    binding = read_binding(args.binding)
    ports = set()
    for cell in cells:
        ports.update(net for net in cell["pins"].values() if re.match(r"^[A-Za-z]\w*(\[\d+\])?$", net) and net in binding)
    patch_nets = set(net for cell in cells for net in cell["pins"].values())
    unbound = [net for net in patch_nets if re.match(r"^[A-Za-z]\w*(\[\d+\])?$", net) and net not in binding]
    if unbound:
        fail("patch ports without a binding: %s" % ", ".join(sorted(unbound)))

    def copies(root, polarity=0):
        """The net and its copies behind buffers and inverter pairs, or its complements behind an inverter."""
        found = {root: 0}
        queue = [root]
        for net in queue:
            for inst, pin in nets[net]:
                master = components.get(inst, ("",))[0]
                if pin != "A" or not (BUFFER.match(master) or INVERTER.match(master)):
                    continue
                other_net = net_of.get((inst, "Y"))
                if other_net and other_net not in found:
                    found[other_net] = found[net] ^ (1 if INVERTER.match(master) else 0)
                    queue.append(other_net)
        return [net for net in queue if found[net] == polarity]

    anchors = {}
    for port in sorted(p for p in patch_nets if p in binding):
        kind, inst, pin = binding[port]
        if kind == "clock":
            continue
        if inst not in components:
            fail("binding of %s: no instance %s" % (port, inst))
        if (inst, pin) not in net_of:
            fail("binding of %s: %s/%s is on no net" % (port, inst, pin))
        root = net_of[(inst, pin)]
        if kind in ("net", "complement"):
            # Take a copy wired below M6 where one exists, so that its new route leaves M6 and M7 alone
            candidates = copies(root, 1 if kind == "complement" else 0)
            if not candidates:
                fail("binding of %s: no net behind %s/%s has the %s's polarity" % (port, inst, pin, kind))
            low = [net for net in candidates if net not in upper]
            anchors[port] = ("net", low or candidates)
        elif kind == "loads":
            loads = [(i, p) for i, p in nets[root] if not (i == inst and p == pin) and p not in SCAN_PINS]
            for i, p in loads:
                if BUFFER.match(components[i][0]):
                    fail("binding of %s: load %s/%s is a buffer" % (port, i, p))
            anchors[port] = ("loads", root, loads)
        elif kind == "pin":
            anchors[port] = ("pin", root, inst, pin)
        else:
            fail("binding of %s: unknown kind %s" % (port, kind))

    # Terminals of each patch net, as points
    nets_of_cell = defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin in CLOCK_PINS:
                continue
            nets_of_cell[index].append(net)
    members = defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin not in CLOCK_PINS:
                members[net].append(index)

    anchor_points = {}

    def fixed_points(net, centre):
        """Release pins that the net must reach, for a patch net whose cells sit around centre."""
        if net not in anchors:
            return []
        anchor = anchors[net]
        if anchor[0] == "net":
            if net not in anchor_points:
                anchor_points[net] = [place(inst) for candidate in anchor[1] for inst, pin in nets[candidate]
                                      if inst in components]
            points = anchor_points[net]
            if not points:
                return []
            return [min(points, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))]
        if anchor[0] == "loads":
            return [place(inst) for inst, pin in anchor[2]]
        return [place(anchor[2])]

    def net_cost(net, positions):
        points = [positions[index] for index in members[net] if index in positions]
        if not points:
            return 0.0
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        points += fixed_points(net, centre)
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def cell_cost(index, positions):
        return sum(net_cost(net, positions) for net in set(nets_of_cell[index]))

    # Timing model of the patch on its spares
    # Arrival and required times come from the boundary's constraints. A patch flop launches at
    # its clock to QN and must see its data by the period less its setup and the spares' early clock.
    budgets, period = read_budgets(args.budgets)

    def budget(kind, port):
        """Delay and period of a port's budget, else none."""
        for budget_kind, pattern, value, clock_period in budgets:
            if budget_kind == kind and fnmatch.fnmatch(port, pattern):
                return value, clock_period
        return None

    driver_of = {}
    loads_of = defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin in CLOCK_PINS:
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = index
            else:
                loads_of[net].append(index)
    topological = []
    placed = set()
    pending = [i for i, cell in enumerate(cells) if cell["type"] != "flop"]
    while pending:
        ready = [i for i in pending if all(driver_of.get(n) is None or driver_of[n] in placed or
                                           cells[driver_of[n]]["type"] == "flop"
                                           for p, n in cells[i]["pins"].items() if p not in OUTPUT_PINS | CLOCK_PINS)]
        if not ready:
            fail("the patch has a loop without a flop")
        for i in ready:
            topological.append(i)
            placed.add(i)
        pending = [i for i in pending if i not in placed]
    flop_required = period - FLOP_SETUP - SPARE_CLOCK_EARLY

    def net_load(net, positions):
        pins = len(loads_of[net])
        if net in anchors and anchors[net][0] == "loads":
            pins += len(anchors[net][2])
        elif net in anchors and anchors[net][0] == "pin":
            pins += 1
        return pins * PIN_FF + WIRE_FF_PER_UM * net_cost(net, positions)

    def slacks(positions):
        arrival = {}
        slew = {}
        for net in members:
            if net in anchors and anchors[net][0] == "net":
                value = budget("input", net)
                arrival[net] = value[0] if value is not None else 0.0
        for index, cell in enumerate(cells):
            if cell["type"] == "flop":
                intrinsic, drive = CELL_DELAY["flop"]
                net = cell["pins"]["QN"]
                load = drive * net_load(net, positions)
                arrival[net] = intrinsic + load
                slew[net] = SLEW_PER_PS * load
        for index in topological:
            cell = cells[index]
            intrinsic, drive = CELL_DELAY[cell["type"]]
            inputs = [n for p, n in cell["pins"].items() if p not in OUTPUT_PINS | CLOCK_PINS]
            latest = max(arrival.get(n, 0.0) + SLEW_SHARE * slew.get(n, 0.0) for n in inputs)
            out = cell["pins"]["Y"]
            load = drive * net_load(out, positions)
            arrival[out] = latest + intrinsic + load
            slew[out] = SLEW_PER_PS * load
        result = []
        for index, cell in enumerate(cells):
            if cell["type"] == "flop":
                result.append((flop_required - arrival[cell["pins"]["D"]], cell["name"] + "/D"))
        for net in members:
            if net in anchors and anchors[net][0] in ("loads", "pin"):
                value = budget("output", net) or (0.0, period)
                result.append((value[1] - value[0] - arrival[net], net))
        return result

    def timing_cost(positions):
        return sum(SLACK_PRICE * max(0.0, TARGET_SLACK - slack) for slack, _ in slacks(positions))

    # Place the cells greedily, those with release pins first
    order = sorted(range(len(cells)), key=lambda i: -sum(1 for n in nets_of_cell[i] if n in anchors))
    assigned = {}
    positions = {}
    taken = set()
    for index in order:
        kind = cells[index]["type"]
        best = None
        for spare in free[kind]:
            if spare in taken:
                continue
            positions[index] = place(spare)
            cost = cell_cost(index, positions)
            if best is None or cost < best[0]:
                best = (cost, spare)
        assigned[index] = best[1]
        positions[index] = place(best[1])
        taken.add(best[1])

    # Cost of the assignment: wire length and the price of the model's slack
    def total():
        return sum(net_cost(net, positions) for net in members)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Price an island that the patch leaves without a gate of some type, since the free spares'
    # reach then grows around it
    spare_at = {place(spare): spare for kind in free for spare in free[kind]}
    island_counts = defaultdict(int)
    for kind in free:
        for spare in free[kind]:
            island_counts[(islands[spare], kind)] += 1

    def emptied_islands():
        used = defaultdict(int)
        for index in positions:
            spare = spare_at[positions[index]]
            used[(islands[spare], cells[index]["type"])] += 1
        return sum(1 for key, count in used.items() if count >= island_counts[key])

    def full_cost():
        return total() + timing_cost(positions) + EMPTIED_ISLAND_PRICE * emptied_islands()

    # Anneal: move a cell to a near spare of its type, or swap it with the cell there
    # Each run starts from the greedy assignment with a seed of its own, and the best result of
    # all runs is kept. The fixed seeds keep the assignment the same from run to run.
    start_cost = total()
    greedy = dict(assigned)
    nearby = {}
    for kind in free:
        for spare in free[kind]:
            nearby[spare] = sorted(free[kind], key=lambda other: distance(place(other), place(spare)))[1:ANNEAL_REACH + 1]
    best_cost = None
    for seed in ANNEAL_SEEDS:
        assigned = dict(greedy)
        owner_of = {spare: index for index, spare in assigned.items()}
        for index, spare in assigned.items():
            positions[index] = place(spare)
        current_cost = full_cost()
        run_best = (current_cost, dict(assigned))
        random_draw = random.Random(seed)
        temperature = ANNEAL_START
        for step in range(ANNEAL_STEPS):
            index = random_draw.randrange(len(cells))
            current = assigned[index]
            here = place(current)
            spare = random_draw.choice(nearby[current])
            owner = owner_of.get(spare)
            positions[index] = place(spare)
            if owner is not None:
                positions[owner] = here
            cost = full_cost()
            if cost <= current_cost or random_draw.random() < math.exp((current_cost - cost) / temperature):
                assigned[index] = spare
                owner_of[spare] = index
                if owner is not None:
                    assigned[owner] = current
                    owner_of[current] = owner
                else:
                    del owner_of[current]
                current_cost = cost
                if cost < run_best[0]:
                    run_best = (cost, dict(assigned))
            else:
                positions[index] = here
                if owner is not None:
                    positions[owner] = place(spare)
            temperature = max(ANNEAL_END, temperature * ANNEAL_COOLING)
        for index, spare in run_best[1].items():
            positions[index] = place(spare)
        say("anneal with seed %d: cost %.1f, model slack %.1f ps" % (seed, run_best[0], min(slacks(positions))[0]))
        if best_cost is None or run_best[0] < best_cost:
            best_cost, best_assigned = run_best
    assigned = best_assigned
    owner_of = {spare: index for index, spare in assigned.items()}
    for index, spare in assigned.items():
        positions[index] = place(spare)

    worst = min(slacks(positions))
    say("model slack: worst %.1f ps at %s" % worst)
    say("wire estimate %.1f um after the greedy pass, %.1f um after annealing" % (start_cost, total()))

    # Release nets that the ports take
    chosen = {}
    for net in members:
        if net in anchors and anchors[net][0] == "net":
            points = [positions[i] for i in members[net]]
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            best = None
            for candidate in anchors[net][1]:
                for inst, pin in nets[candidate]:
                    if inst in components:
                        point = place(inst)
                        distance = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
                        if best is None or distance < best[0]:
                            best = (distance, candidate)
            chosen[net] = best[1]

    def new_net(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    # Edits: lift each used spare off its tie net and connect it
    edits = []
    report = []
    tie_pins = defaultdict(list)
    for index, cell in enumerate(cells):
        spare = assigned[index]
        for pin, net in sorted(cell["pins"].items()):
            if pin in CLOCK_PINS:
                if binding.get(net, ("",))[0] != "clock":
                    fail("patch cell %s has its clock on %s, not on the clock port" % (cell["name"], net))
                continue
            if net in chosen:
                target = chosen[net]
            else:
                target = new_net(net)
            edits.append(("connect", spare, pin, target))
    for net in sorted(members):
        if net in anchors and anchors[net][0] == "loads":
            for inst, pin in anchors[net][2]:
                edits.append(("connect", inst, pin, new_net(net)))
        elif net in anchors and anchors[net][0] == "pin":
            edits.append(("connect", anchors[net][2], anchors[net][3], new_net(net)))

    # Scan: the patch flops join the nearest link of a core chain
    flops = [assigned[i] for i, cell in enumerate(cells) if cell["type"] == "flop"]
    chains_text = open(args.chains).read().splitlines()
    chains = read_chains(args.chains)
    scan_enable_nets = []
    for net, pins in nets.items():
        if ("PIN", scan_enable) in pins:
            scan_enable_nets = copies(net)
    if not scan_enable_nets:
        fail("no net on the port %s" % scan_enable)
    if flops:
        centre = (sum(place(f)[0] for f in flops) / len(flops), sum(place(f)[1] for f in flops) / len(flops))
        best = None
        for number, (domain, members_of_chain) in chains.items():
            if domain != "clk":
                continue
            for position in range(1, len(members_of_chain)):
                after = members_of_chain[position]
                if after not in components:
                    fail("chain %d names %s, which the layout lacks" % (number, after))
                point = place(after)
                distance = abs(point[0] - centre[0]) + abs(point[1] - centre[1])
                if best is None or distance < best[0]:
                    best = (distance, number, position)
        _, chain, position = best
        before_flop = chains[chain][1][position - 1]
        after_flop = chains[chain][1][position]
        link = net_of[(after_flop, "SI")]
        ordered = sorted(flops, key=lambda f: abs(place(f)[0] - place(before_flop)[0]) + abs(place(f)[1] - place(before_flop)[1]))
        qn_net = {}
        for index, cell in enumerate(cells):
            if cell["type"] == "flop":
                qn_net[assigned[index]] = chosen.get(cell["pins"]["QN"], new_net(cell["pins"]["QN"]))
        previous = link
        for flop in ordered:
            edits.append(("connect", flop, "SI", previous))
            previous = qn_net[flop]
        edits.append(("connect", after_flop, "SI", previous))
        say("scan: %d flops into chain %d between %s and %s, %.1f um from their middle" % (
            len(ordered), chain, before_flop, after_flop, best[0]))

        # Scan enable from the nearest net of its tree
        for flop in ordered:
            point = place(flop)
            nearest = min(((abs(place(i)[0] - point[0]) + abs(place(i)[1] - point[1]), net)
                           for net in scan_enable_nets for i, p in nets[net] if i in components and p == "SE"))
            edits.append(("connect", flop, "SE", nearest[1]))

        # Chain file with the new flops
        with open(args.chains_out, "w") as out:
            out.write("# Generated by eco/patch_place.py from %s with the ECO flops, do not edit\n" % args.chains)
            current = None
            for line in chains_text:
                match = re.match(r"^chain (\d+) (.*) length (\d+)$", line)
                if match:
                    current = int(match.group(1))
                    if current == chain:
                        line = "chain %d %s length %d" % (current, match.group(2), int(match.group(3)) + len(ordered))
                if current == chain and re.match(r"^\s+\S+$", line) and def_name(line.strip()) == after_flop:
                    indent = re.match(r"^(\s+)", line).group(1)
                    for flop in ordered:
                        out.write("%s%s\n" % (indent, flop))
                out.write(line + "\n")

    # Write the edits as Tcl for the connection stage
    with open(args.edits, "w") as out:
        out.write("# Generated by eco/patch_place.py from %s and %s, do not edit\n" % (args.patch, args.binding))
        out.write("set eco_edits {\n")
        for kind, inst, pin, net in edits:
            out.write("  {%s {%s} %s {%s}}\n" % (kind, inst, pin, net))
        out.write("}\n")

    # Report the assignment and the estimated length of each patch net
    used_islands = sorted(set(islands[spare] for spare in assigned.values()))
    with open(args.report, "w") as out:
        out.write("# Spare assignment of %s\n" % args.patch)
        out.write("islands used: %s\n" % " ".join(str(i) for i in used_islands))
        for index, cell in enumerate(cells):
            x, y = place(assigned[index])
            out.write("cell %s %s -> %s at %.2f %.2f\n" % (cell["name"], cell["master"], assigned[index], x, y))
        for slack, endpoint in sorted(slacks(positions)):
            out.write("model slack %s %.1f ps\n" % (endpoint, slack))
        for net in sorted(members):
            target = chosen.get(net, new_net(net))
            out.write("net %s %s estimate %.1f um\n" % (net, target, net_cost(net, positions)))
    say("%d cells on spares of %d islands (%s), %d edits, report %s" % (
        len(cells), len(used_islands), " ".join(str(i) for i in used_islands), len(edits), args.report))


if __name__ == "__main__":
    main()
