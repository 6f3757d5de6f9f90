#!/usr/bin/env python3
"""Four-state simulation of a netlist after both resets, run by tests/xprop_tb.sv."""

import argparse
import os
import re
import sys

import check_common as common

NAME = "xprop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist, then each block's")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", default="xprop_tb")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--cells", required=True, help="the kit's folder of cell models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    common.require(NAME, args.netlist + [args.bench] + args.models)
    os.makedirs(args.out, exist_ok=True)
    try:
        cells = common.kit_cell_models(args.cells, os.path.join(args.out, "cells"))
    except FileNotFoundError as error:
        return common.report(NAME, False, str(error))

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        for path in cells + args.models + args.netlist + [args.bench]:
            file.write(os.path.abspath(path) + "\n")
    log = os.path.join(args.out, "simulation.log")
    status = common.run_logged(args.simulator.format(top=args.top, files=files), log, args.timeout)
    if status is None:
        return common.report(NAME, False, f"no verdict after {args.timeout} s, see {log}")

    with open(log) as file:
        text = file.read()
    for line in re.findall(r"^xprop: (?:unknown|no |register .* did not).*$", text, re.M)[:10]:
        print(f"  {line}")
    verdicts = re.findall(rf"^(PASS|FAIL) {NAME}: (.*)$", text, re.M)
    if not verdicts:
        return common.report(NAME, False, f"the simulation printed no verdict (exit {status}), see {log}")
    verdict, figure = verdicts[-1]
    if verdict == "PASS" and status != 0:
        return common.report(NAME, False, f"{figure}, but the simulator exited with {status}, see {log}")
    return common.report(NAME, verdict == "PASS", f"{figure} ({', '.join(args.netlist)})")


if __name__ == "__main__":
    sys.exit(main())
