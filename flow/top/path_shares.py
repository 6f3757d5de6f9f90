#!/usr/bin/env python3
"""Sum each reported path's delay into its wires and its cells, by group."""

import argparse
import re
from pathlib import Path


def paths(text):
    group = ""
    for block in re.split(r"\n(?=group |Startpoint: )", text):
        heading = re.match(r"group (\S+)", block)
        if heading:
            group = heading.group(1)
            continue
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \(", block)
        arrival = block[:block.index("data arrival time")] if "data arrival time" in block else ""
        wire = cell = launch = 0.0
        started = False
        for line in arrival.splitlines():
            if "clock network delay" in line:
                launch = float(line.split()[0])
                continue
            match = re.match(r"\s*((?:-?[\d.]+\s+)+)[\^v]\s+\S+\s+\(\S+\)\s*$", line)
            if not match:
                continue
            numbers = match.group(1).split()
            if not started:
                started = True
                continue
            # an output pin carries its fanout and load, an input pin the wire before it
            if len(numbers) == 5:
                cell += float(numbers[3])
            else:
                wire += float(numbers[-2])
        yield group, start, end, float(slack.group(1)) if slack else None, launch, wire, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()
    print(f"{'group':<13} {'slack':>7} {'clock':>6} {'wire':>6} {'cells':>6}  start -> end")
    for group, start, end, slack, launch, wire, cell in paths(Path(arguments.report).read_text()):
        if not group:
            continue
        print(f"{group:<13} {slack:>7.1f} {launch:>6.1f} {wire:>6.1f} {cell:>6.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
