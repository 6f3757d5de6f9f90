#!/usr/bin/env python3
"""Event-to-fill latency as the testbench prints it."""

import argparse
import re
import sys

import check_common as common

NAME = "fill_latency"
FIGURE = re.compile(r"^\s*FIGURE\s+fill_latency_cycles\s+(\S+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="*", help="logs of bench runs")
    parser.add_argument("--limit", type=float, default=12)
    args = parser.parse_args()

    logs = common.expand(args.logs)
    if not logs:
        return common.report(NAME, False, "no bench log given")
    common.require(NAME, logs)

    # every run that prints the figure counts, and the worst decides
    values = []
    for path in logs:
        for text in FIGURE.findall(common.read_text(path)):
            try:
                values.append((float(text), path))
            except ValueError:
                return common.report(NAME, False, f"{path} prints fill_latency_cycles as {text!r}, not a number")
    if not values:
        return common.report(NAME, False, f"no FIGURE fill_latency_cycles line in {', '.join(logs)}")
    worst, path = max(values)
    figure = f"{worst:g} cycles (limit {args.limit:g}) from {path}"
    if len(values) > 1:
        figure += f", worst of {len(values)}"
    return common.report(NAME, worst <= args.limit, figure)


if __name__ == "__main__":
    sys.exit(main())
