#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, with every copy of its hardened blocks."""

import argparse
import re
import sys

import check_common as common

NAME = "vt_mix"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# taps, fill and decap carry no logic and would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    if path.endswith((".def", ".def.gz")):
        return [master for _, master, *_ in common.read_def(path)["components"]]
    return [master for master, _ in common.read_netlist(path).instances.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=DESIGN",
                        help="a hardened block, counted once for each copy that the top places")
    parser.add_argument("--limit", type=float, default=35.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    blocks = dict(entry.split("=", 1) for entry in args.block)
    common.require(NAME, [args.design] + list(blocks.values()))
    try:
        names = masters(args.design)
        copies = {module: names.count(module) for module in blocks}
        names = [name for name in names if name not in blocks]
        for module, path in blocks.items():
            names += masters(path) * copies[module]
    except ValueError as error:
        return common.report(NAME, False, str(error))
    absent = [module for module, count in copies.items() if not count]
    if absent:
        return common.report(NAME, False, f"{args.design} places no copy of {', '.join(absent)}")

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = other = 0
    for master in names:
        match = FLAVOUR.search(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        return common.report(NAME, False, f"no ASAP7 standard cell in {args.design}")

    share = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
    figure = (f"SLVT {share['SL']:.1f}% of {cells} cells (LVT {share['L']:.1f}%, RVT {share['R']:.1f}%), "
              f"limit {args.limit:g}%; {physical} tap, fill and decap cells and {other} other instances (macros) not counted")
    if copies:
        figure += "; " + ", ".join(f"{count} copies of {module}" for module, count in copies.items())
    return common.report(NAME, share["SL"] <= args.limit, figure)


if __name__ == "__main__":
    sys.exit(main())
