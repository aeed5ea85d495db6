#!/usr/bin/env python3
"""Copy a netlist with the scan inputs of two chain flops swapped."""

import argparse
import re

from netlist import read_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--stages", type=int, nargs=2, default=(100, 400))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chain = next(c for c in read_chains(args.chains) if c["index"] == args.chain)
    names = [chain["flops"][stage] for stage in args.stages]
    text = open(args.netlist).read()

    # Find the SI connection of each flop
    spans = []
    for name in names:
        match = re.search(r"\\%s\s+\([^;]*?\.SI\(([^)]*)\)" % re.escape(name), text)
        if not match:
            raise SystemExit("flop %s not found" % name)
        spans.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(args.output, "w").write(text)
    print("swapped the scan inputs of %s (%s) and %s (%s), stages %d and %d of chain %d" % (
        names[0], spans[0][2], names[1], spans[1][2], args.stages[0], args.stages[1], args.chain))


if __name__ == "__main__":
    main()
