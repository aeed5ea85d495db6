#!/usr/bin/env python3
"""Named mutants of the error mask."""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

MASK = "lcm_error_mask.v"
CONTROL = "lcm_control.v"
BRIDGE = "lcm_register_bridge.v"

# Name, file, text, replacement
MUTANTS = [
    ("mask_read_bit3_ignored", MASK,
     "assign read_kind_kept = read_error_kind & ~error_mask;",
     "assign read_kind_kept = read_error_kind & ~{1'b0, error_mask[2:0]};"),
    ("mask_write_bits_1_0_swapped", MASK,
     "assign write_kind_kept = write_error_kind & ~error_mask;",
     "assign write_kind_kept = write_error_kind & ~{error_mask[3:2], error_mask[0], error_mask[1]};"),
    ("write_without_reg_write", MASK,
     "assign mask_write = reg_valid & reg_write & mask_hit;",
     "assign mask_write = reg_valid & mask_hit;"),
    ("write_without_reg_valid", MASK,
     "assign mask_write = reg_valid & reg_write & mask_hit;",
     "assign mask_write = reg_write & mask_hit;"),
    ("decode_0x0007", MASK,
     "localparam REGISTER_ERROR_MASK = 15'h0006;",
     "localparam REGISTER_ERROR_MASK = 15'h0007;"),
    ("decode_bit3_ignored", MASK,
     "assign mask_hit = reg_address == REGISTER_ERROR_MASK;",
     "assign mask_hit = (reg_address | 15'h0008) == (REGISTER_ERROR_MASK | 15'h0008);"),
    ("read_back_bits_3_2_swapped", MASK,
     "assign mask_rdata = {4{mask_hit}} & error_mask;",
     "assign mask_rdata = {4{mask_hit}} & {error_mask[2], error_mask[3], error_mask[1:0]};"),
    ("read_back_not_decoded", MASK,
     "assign mask_rdata = {4{mask_hit}} & error_mask;",
     "assign mask_rdata = error_mask;"),
    ("read_back_high_bits", BRIDGE,
     "ring_rdata <= core_rdata | {4'd0, reg_rdata_mask};",
     "ring_rdata <= core_rdata | {reg_rdata_mask, 4'd0};"),
    ("mapped_range_0x0005", CONTROL,
     "assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_MASK);",
     "assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_COUNT);"),
]

# Build options of the sign-off's bench
# The C++ is compiled at -O0, since the build takes far longer than the run.
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
    "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
]


def say(text):
    print("mutants: " + text, flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def check_edits(rtl):
    for name, path, text, _ in MUTANTS:
        if not os.path.isfile(os.path.join(rtl, path)):
            fail("%s: %s is missing in %s" % (name, path, rtl))
        count = open(os.path.join(rtl, path)).read().count(text)
        if count != 1:
            fail("%s: the text of its edit is found %d times in %s, not once" % (name, count, path))


def verdict(log, status):
    """Pass, or the first reason why the run failed."""
    lines = [line.rstrip() for line in open(log, errors="replace")]
    printed = [line for line in lines if line and not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if status == 0 and not failed and printed and printed[-1] == "BENCH PASS":
        return "pass"

    # Give the bench's first mismatch as the reason where it printed one
    if status != 0:
        reason = "exit %d" % status
    elif failed:
        reason = failed[0].strip()
    else:
        reason = "no BENCH PASS at the end"
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    if mismatches:
        reason += ", after " + mismatches[0][:160]
    return reason


def build_and_run(args, design, name, edit):
    """Build the bench on a copy of the patched RTL with one edit and run it."""
    start = time.time()
    folder = os.path.join(args.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(args.source, "rtl"), rtl)

    # Apply the edit
    if edit:
        path, text, replacement = edit
        with open(os.path.join(rtl, path)) as source:
            content = source.read()
        with open(os.path.join(rtl, path), "w") as output:
            output.write(content.replace(text, replacement))

    # Build the bench
    bench = design["bench"]
    files = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    includes = ["-I" + path for path in bench["inc"] + design["inc"] + [rtl]]
    command = [*shlex.split(args.verilator), *VERILATOR_OPTIONS, "-j", str(args.threads),
               "--Mdir", os.path.join(folder, "obj"), "--top-module", bench["top"], "-o", "bench",
               *includes, *args.models, *files, *bench["files"]]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            built = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.build_timeout)
        except subprocess.TimeoutExpired:
            return name, "broken", "build timed out after %d s (%s)" % (args.build_timeout, log), time.time() - start
    if built.returncode != 0:
        return name, "broken", "build exit %d (%s)" % (built.returncode, log), time.time() - start

    # Run it from the project's root
    period = design["clocks"][0]["period_ns"]
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", *shlex.split(args.run),
               "+period_ns=%g" % period]
    log = os.path.join(folder, "run.log")
    with open(log, "w") as output:
        try:
            ran = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.run_timeout)
            result = verdict(log, ran.returncode)
        except subprocess.TimeoutExpired:
            result = "no end after %d s" % args.run_timeout
    return name, "pass" if result == "pass" else "fail", result, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--models", nargs="+", required=True, help="models of the macro and the kit's cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    if not os.path.isfile(args.design):
        fail("%s is missing" % args.design)
    design = json.load(open(args.design))
    args.source = os.path.dirname(args.design)
    if args.run not in design["bench"]["plusargs"]:
        fail("%s has no run %s" % (args.design, args.run))
    missing = [path for path in args.models if not os.path.isfile(path)]
    if missing:
        fail("missing models: %s" % " ".join(missing))
    if shutil.which(shlex.split(args.verilator)[0]) is None:
        fail("%s is not found" % args.verilator)
    check_edits(os.path.join(args.source, "rtl"))
    os.makedirs(args.work, exist_ok=True)
    say("%d mutants of %s, run %s, %d at a time on %d threads each" % (
        len(MUTANTS), args.source, args.run, args.jobs, args.threads))

    # Build and run the unmutated copy and the mutants
    # The unmutated copy goes first, and the mutants still waiting are dropped when it fails.
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base = pool.submit(build_and_run, args, design, "unmutated", None)
        jobs = [pool.submit(build_and_run, args, design, name, (path, text, replacement))
                for name, path, text, replacement in MUTANTS]
        name, state, reason, seconds = base.result()
        say("%s: %s in %.0f s" % (name, "BENCH PASS" if state == "pass" else reason, seconds))
        if state != "pass":
            for job in jobs:
                job.cancel()
            fail("the unmutated copy does not pass, so no mutant is judged (logs in %s)" % os.path.join(args.work, name))
        for job in concurrent.futures.as_completed(jobs):
            name, state, reason, seconds = job.result()
            results[name] = (state, reason)
            label = {"pass": "SURVIVED", "fail": "killed", "broken": "BROKEN"}[state]
            say("%s: %s (%s) in %.0f s" % (name, label, "BENCH PASS" if state == "pass" else reason, seconds))

    # Summarize
    survived = [name for name, _, _, _ in MUTANTS if results[name][0] == "pass"]
    broken = [name for name, _, _, _ in MUTANTS if results[name][0] == "broken"]
    killed = len(MUTANTS) - len(survived) - len(broken)
    say("%d killed, %d survived, %d not built, of %d, in %.0f s" % (
        killed, len(survived), len(broken), len(MUTANTS), time.time() - started))
    if survived:
        say("survived: " + ", ".join(survived))
    if broken:
        say("not built: " + ", ".join(broken))
    if survived or broken:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
