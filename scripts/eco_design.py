#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py  -  design.json of a patched source copy
# ------------------------------------------------------------------

import argparse
import json
import os
import sys


def prefixed(prefix, paths):
    return [os.path.join(prefix, path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Write a design.json whose sources lie in a patched copy")
    parser.add_argument("--design", required=True, help="design.json of the copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    # Sources and includes come from the copy; the copy's folder goes first on
    # the include path, so that a bench include of tb/NAME finds the patched file
    design["files"] = prefixed(args.prefix, design["files"])
    design["inc"] = [args.prefix] + prefixed(args.prefix, design["inc"])
    bench = design["bench"]
    bench["files"] = prefixed(args.prefix, bench["files"])
    bench["inc"] = [args.prefix] + prefixed(args.prefix, bench["inc"])

    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        print("eco_design: missing in the copy: " + " ".join(missing), file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
