#!/usr/bin/env python3
"""Judge the top's own static drop, and its drop at each lane block's supply pins."""

import argparse
import re
import sys

LINE = re.compile(r"^(VDD|VSS) (\S+) ([\d.]+) mV ([\d.]+)%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drop", help="drop.txt of scripts/check_top_ir.tcl")
    parser.add_argument("--share", type=float, default=1.2, help="the top's share of the drop, in percent")
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()

    try:
        with open(arguments.drop) as source:
            lines = source.read().splitlines()
    except OSError as error:
        print(f"FAIL top_ir: {error}")
        return 1

    misses = []
    figures = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            misses.append(f"unread line: {line}")
            continue
        net, where, millivolts, percent = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        figures[(net, where)] = (millivolts, percent)
        if percent > arguments.share:
            misses.append(f"{net} {where} drops {millivolts:.2f} mV ({percent:.2f}%), over the top's {arguments.share}%")
    for net in ("VDD", "VSS"):
        if (net, "worst") not in figures:
            misses.append(f"{net} has no worst drop")
        lanes = [where for (rail, where) in figures if rail == net and where.startswith("lane[")]
        if len(lanes) != arguments.lanes:
            misses.append(f"{net} gives the drop at {len(lanes)} lane blocks, not {arguments.lanes}")

    for (net, where), (millivolts, percent) in sorted(figures.items()):
        print(f"{net:4} {where:16} {millivolts:7.2f} mV {percent:5.2f}%")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print(f"FAIL top_ir: {len(misses)} misses")
        return 1
    worst = max(percent for (net, where), (millivolts, percent) in figures.items() if where == "worst")
    print(f"PASS top_ir: worst {worst:.2f}% of the top's {arguments.share}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
