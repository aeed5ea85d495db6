#!/usr/bin/env python3
"""Scan shift through every chain of a layout netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

from netlist import Netlist, read_chains

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(ROOT, "flow", "settings.tcl"))
EXTRA_CYCLES = 128


def fail(message):
    print("scan-shift: %s" % message)
    print("scan-shift: FAIL")
    sys.exit(1)


def setting(expression):
    """Value of a Tcl expression after the flow settings are sourced."""
    script = "source {%s}; puts [join [list %s]]" % (SETTINGS, expression)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True, env=environment)
    return output.stdout.strip()


def liberty_files(corner):
    return [path for path in setting("[corner_libs %s]" % corner).split() if "fakeram" not in os.path.basename(path)]


def cell_models(work, netlist):
    """Write functional models of the netlist's cells from the typical Liberty; return pin directions."""
    models = os.path.join(work, "cells.v")
    commands = " ".join("read_liberty -ignore_miss_func %s;" % path for path in liberty_files("TT"))
    log = os.path.join(work, "cells.log")
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-p", commands + " write_verilog -noattr " + models],
                                stdout=output, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        fail("cell models from Liberty failed (log %s)" % log)
    directions = {}
    module = None
    for line in open(models):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            directions[module] = {}
            continue
        match = re.match(r"\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
        if match and module:
            directions[module][match.group(2)] = match.group(1)

    # The Liberty has no function for the clock gate, and none for the pinless tap and fill cells
    extra = os.path.join(ROOT, "scripts", "scan_shift_cells.v")
    for line in open(extra):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            directions[match.group(1)] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
    empty = os.path.join(work, "empty_cells.v")
    with open(empty, "w") as output:
        for master, count in sorted(netlist.masters().items()):
            if master in directions or master == setting("$macro_master"):
                continue
            if any(pins for name, (cell, pins) in netlist.instances.items() if cell == master):
                fail("no model for %s (%d instances)" % (master, count))
            output.write("module %s;\nendmodule\n" % master)
            directions[master] = {}
    return [models, extra, empty], directions


def trace_chain(netlist, drivers, chain):
    """Walk back from the chain's scan output to its input; return the flops in shift order and the inversions."""
    net = netlist.assigns.get(chain["out"], chain["out"])
    flops = []
    inversions = 0
    seen = set()
    while net != chain["in"]:
        if net in seen:
            return flops[::-1], inversions, "loop at net %s" % net
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return flops[::-1], inversions, "net %s has no driver" % net
        name, pin = driver
        master, pins = netlist.instances[name]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            net = pins["A"]
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"]
        else:
            return flops[::-1], inversions, "net %s comes from %s of %s (%s)" % (net, pin, name, master)
        net = netlist.assigns.get(net, net)
    return flops[::-1], inversions, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    os.makedirs(args.work, exist_ok=True)

    # Read the chain list and the netlist
    chains = read_chains(args.chains)
    print("scan-shift: %d chains in %s, %d flops" % (len(chains), args.chains, sum(c["length"] for c in chains)))
    if sorted(c["index"] for c in chains) != list(range(16)):
        fail("the chain list does not hold chains 0 to 15")
    netlist = Netlist(args.netlist)
    print("scan-shift: %d instances in %s" % (len(netlist.instances), args.netlist))

    # Build cell models and find the driver of every net
    sources, directions = cell_models(args.work, netlist)
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "output":
                drivers[net] = (name, pin)

    # Trace every chain in the netlist for its polarity
    problems = []
    lengths = []
    inverts = []
    for chain in sorted(chains, key=lambda c: c["index"]):
        flops, inversions, problem = trace_chain(netlist, drivers, chain)
        if problem:
            problems.append("chain %d: %s" % (chain["index"], problem))
        elif flops != chain["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b), min(len(flops), chain["length"]))
            problems.append("chain %d: the netlist holds %d flops, the list %d, first difference at stage %d" % (
                chain["index"], len(flops), chain["length"], first))
        print("scan-shift: chain %2d: %4d flops listed, %4d traced, %4d inversions from %s to %s" % (
            chain["index"], chain["length"], len(flops), inversions, chain["in"], chain["out"]))
        lengths.append(chain["length"])
        inverts.append(inversions % 2)
    for problem in problems:
        print("scan-shift: trace: %s" % problem)

    # Write the chain parameters for the testbench
    cycles = 2 * max(lengths) + EXTRA_CYCLES
    with open(os.path.join(args.work, "chains.svh"), "w") as output:
        output.write("localparam int FLUSH = %d;\n" % max(lengths))
        output.write("localparam int CYCLES = %d;\n" % cycles)
        output.write("localparam int LENGTH [16] = '{%s};\n" % ", ".join(str(n) for n in lengths))
        output.write("localparam bit INVERT [16] = '{%s};\n" % ", ".join(str(n) for n in inverts))

    # Build the simulation
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "--output-split", "20000",
               "-I" + args.work, "--Mdir", build, "-o", "scan_shift",
               "-DDUT_TOP=%s" % setting("$top"), os.path.join(ROOT, "scripts", "scan_shift_tb.sv"), args.netlist,
               os.path.join(ROOT, "sim", "%s.v" % setting("$macro_master"))] + sources
    print("scan-shift: building the simulation (log %s/build.log)" % args.work)
    start = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail("the build failed (log %s/build.log)" % args.work)
    print("scan-shift: built in %d s" % (time.time() - start))

    # Shift and compare
    start = time.time()
    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as output:
        output.write(run.stdout + run.stderr)
    print("scan-shift: shifted %d cycles at 10 ns in %d s" % (cycles, time.time() - start))
    results = {}
    done = False
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) length (\d+) invert (\d) compared (\d+) mismatches (\d+)(.*)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(4)), int(match.group(5)), match.group(6).strip())
            print("scan-shift: %s" % line)
        elif line.startswith("shift done"):
            done = True
    if run.returncode != 0 or not done:
        fail("the simulation ended with status %d before it was done (log %s/sim.log)" % (run.returncode, args.work))
    bad = [index for index in range(16) if index not in results or results[index][0] == 0 or results[index][1] != 0]
    if bad:
        problems.append("chains %s did not shift the pattern through their length" % " ".join(str(i) for i in bad))
    if problems:
        fail("%d problems" % len(problems))
    print("scan-shift: every chain shows the pattern after exactly its length")
    print("scan-shift: PASS")


if __name__ == "__main__":
    main()
