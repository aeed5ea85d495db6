#!/usr/bin/env python3
"""File list of the testbench of a design description, for a run outside the sign-off."""

import argparse
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design description, such as design.json")
    parser.add_argument("--output", required=True, help="file list to write")
    args = parser.parse_args()

    # RTL, the macros' simulation models and the bench, as the description names them
    design = json.load(open(os.path.join(ROOT, args.design)))
    bench = design["bench"]
    sources = [os.path.join(ROOT, name) for name in design["files"]]
    sources += [os.path.join(ROOT, "sim", macro + ".v") for macro in design["macros"]]
    sources += [os.path.join(ROOT, name) for name in bench["files"]]

    # The RTL instantiates a few of the kit's RVT cells (clock gate and clock mux), so their models come along
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    kit = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    sources += kit

    missing = [name for name in sources if not os.path.isfile(name)]
    if missing or not kit:
        print("bench files: missing %s" % (" ".join(missing) or "the kit's RVT cell models"))
        print("bench files: FAIL")
        sys.exit(1)

    # Include folders and defines first, then the sources
    lines = ["-I%s" % os.path.join(ROOT, folder) for folder in bench.get("inc", [])]
    lines += ["-D%s=%s" % (name, value) for name, value in sorted(bench.get("defines", {}).items())]
    lines += sources
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("bench files: %s lists %d sources of %s" % (args.output, len(sources), args.design))


if __name__ == "__main__":
    main()
