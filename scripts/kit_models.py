#!/usr/bin/env python3
"""LVT and SLVT copies of the kit's cell models."""

import argparse
import glob
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Copy each module of the regular-Vt models, renamed; the primitives stay in the originals
    folder = os.path.join(args.platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]
    if not sources:
        raise SystemExit("no cell models in %s" % args.platform)
    blocks = []
    for path in sources:
        blocks += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", open(path).read(), re.S | re.M)
    with open(args.output, "w") as output:
        output.write("`timescale 1ns / 1ps\n")
        for flavour in ("L", "SL"):
            for block in blocks:
                output.write(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, block, flags=re.M) + "\n\n")
    print("%d cell models written for LVT and SLVT to %s" % (len(blocks), args.output))


if __name__ == "__main__":
    main()
