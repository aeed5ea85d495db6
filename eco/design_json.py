#!/usr/bin/env python3
"""Design description of the patched copy."""

import argparse
import json
import os


ERRORS_RUN = "+test=errors,error_count"
MASK_RUN = "+test=errors,error_count,error_mask"


def moved(path, prefix):
    """A repository path of the copied folders, taken to the copy."""
    if path.split("/")[0] in ("rtl", "tb", "tests"):
        return os.path.join(prefix, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="folder of the patched copy")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.load(open(args.source))
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.prefix) for path in bench[key]]
    design["model"] = moved(design["model"], args.prefix)

    # Run the error mask's test after the error tests, in their run, since the sign-off takes twelve
    # bench runs at most and the release uses all twelve
    plusargs = bench["plusargs"]
    if plusargs.count(ERRORS_RUN) != 1:
        raise SystemExit("eco: %s is not one run of %s" % (ERRORS_RUN, args.source))
    plusargs[plusargs.index(ERRORS_RUN)] = MASK_RUN
    tests = os.path.join(args.prefix, "tb", "lcm_tests.svh")
    if not os.path.exists(tests) or '"error_mask"' not in open(tests).read():
        raise SystemExit("eco: the bench of %s has no error_mask test" % args.prefix)

    # Add the RTL files that the patch brings, ahead of the module that instantiates them
    for path in sorted(os.listdir(os.path.join(args.prefix, "rtl"))):
        name = os.path.join(args.prefix, "rtl", path)
        if path.endswith(".v") and name not in design["files"]:
            design["files"].insert(design["files"].index(os.path.join(args.prefix, "rtl", "lcm_control.v")), name)

    # Check that every named file of the copy is there
    named = design["files"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        raise SystemExit("eco: missing in the patched copy: %s" % ", ".join(missing))

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("eco: %s names %d RTL files and %d bench files of %s, with the run %s" % (
        args.output, len(design["files"]), len(bench["files"]), args.prefix, MASK_RUN))


if __name__ == "__main__":
    main()
