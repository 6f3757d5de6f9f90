#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

Every RTL, bench and data path that lies in the copy is taken from there, so
that the sign-off of an ECO reads the patched RTL and tests. The
specification, the constraints and the flow stay those of the project.
"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copy = os.path.join(args.tree, path)
        if not os.path.exists(copy):
            raise SystemExit("%s is not in the patched copy %s" % (path, args.tree))
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
