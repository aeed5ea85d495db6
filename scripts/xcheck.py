#!/usr/bin/env python3
"""File lists and verdict of the simulation of unknown control outputs after reset."""

import argparse
import glob
import os
import re
import subprocess
import sys

from layout_files import read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROL_OUTPUTS = ("wr_ready", "rq_ready", "rd_valid", "rd_error", "ring_out_valid")


def write_list(path, files):
    missing = [name for name in files if not name.startswith("+") and not os.path.isfile(name)]
    if missing:
        print("xcheck: missing %s" % " ".join(missing))
        print("xcheck: FAIL")
        sys.exit(1)
    with open(path, "w") as output:
        output.write("\n".join(files) + "\n")
    print("xcheck: %s lists %d files" % (path, len(files)))


def files(args):
    os.makedirs(args.work, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    kit = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    settings = read_settings()
    bench = ["+define+DUT_TOP=%s" % settings["top"], os.path.join(ROOT, "scripts", "xcheck_tb.sv"),
             os.path.join(ROOT, "sim", "%s.v" % settings["macro_master"])]

    # Take the reset out of a copy of one unit
    rtl = list(args.rtl)
    if args.unit_without_reset:
        copy = os.path.join(args.work, os.path.basename(args.unit_without_reset))
        text = open(args.unit_without_reset).read()
        text, count = re.subn(r"if \(reset\) begin", "if (1'b0) begin", text)
        if count == 0:
            raise SystemExit("no reset found in %s" % args.unit_without_reset)
        open(copy, "w").write(text)
        rtl = [copy if name == args.unit_without_reset else name for name in rtl]
        print("xcheck: %s without its %d resets" % (copy, count))
    write_list(os.path.join(args.work, "rtl.f"), bench + rtl + kit)

    # Netlist with the kit's models in every Vt
    if args.netlist:
        renamed = os.path.join(args.work, "kit_lvt_slvt.v")
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "kit_models.py"), "--platform", platform,
                        "--output", renamed], check=True)
        empty = os.path.join(platform, "verilog", "stdcell", "empty.v")
        write_list(os.path.join(args.work, "netlist.f"), bench + [args.netlist] + kit + [renamed, empty])


def verdict(args):
    failed = []
    for log in args.logs:
        if not os.path.isfile(log):
            print("xcheck: %s is missing" % log)
            failed.append(log)
            continue
        lines = open(log).read().splitlines()
        for line in lines:
            if line.startswith("xcheck:") or "error" in line.lower():
                print("  %s" % line)
        outputs = {}
        for line in lines:
            match = re.match(r"xcheck: (\w+) unknown in (\d+) of (\d+) samples", line)
            if match:
                outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        status = [line for line in lines if line.startswith("simulator exit ")]
        good = ("xcheck: PASS" in lines and status == ["simulator exit 0"] and set(outputs) == set(CONTROL_OUTPUTS)
                and all(unknown == 0 and samples > 0 for unknown, samples in outputs.values()))
        print("xcheck: %s: %s" % (log, "clean" if good else "control outputs unknown, or the run did not finish"))
        if not good:
            failed.append(log)
    print("xcheck: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lists = commands.add_parser("files")
    lists.add_argument("--work", required=True)
    lists.add_argument("--netlist")
    lists.add_argument("--unit-without-reset")
    lists.add_argument("rtl", nargs="+")
    logs = commands.add_parser("verdict")
    logs.add_argument("logs", nargs="+")
    args = parser.parse_args()
    files(args) if args.command == "files" else verdict(args)


if __name__ == "__main__":
    main()
