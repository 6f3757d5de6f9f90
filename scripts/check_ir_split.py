#!/usr/bin/env python3
"""Static IR drop of each level against its share of the limit, and of the levels added, from the sign-off's ir reports."""

import argparse
import glob
import json
import os
import re
import sys

import check_common as common

NAME = "ir_split"
FIELDS = {
    "net": re.compile(r"^Net\s*:\s*(\S+)", re.M),
    "volts": re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V", re.M),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", re.M),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+)\s*%", re.M),
}


def rails(folder):
    """Worst drop of every rail that the sign-off's ir check reported, in percent and millivolts."""
    logs = sorted(glob.glob(os.path.join(folder, "ir", "*.log")))
    if not logs:
        raise ValueError(f"no ir report in {os.path.join(folder, 'ir')}")
    reports = {}
    for path in logs:
        text = common.read_text(path)
        values = {}
        for key, pattern in FIELDS.items():
            match = pattern.search(text)
            if not match:
                raise ValueError(f"{path} has no line for {key}, so the run did not finish")
            values[key] = match.group(1)
        try:
            reports[values["net"]] = tuple(float(values[key]) for key in ("volts", "drop", "percent"))
        except ValueError:
            raise ValueError(f"{path} gives a figure that is not a number") from None

    # The percentage is printed to two decimals, so it is taken from the drop
    # and the supply. A ground rail reports a supply of zero and is taken
    # against the power rail's.
    supply = max(volts for volts, _, _ in reports.values())
    if supply <= 0:
        raise ValueError(f"no rail in {os.path.join(folder, 'ir')} reports a supply voltage")
    return {net: (100.0 * drop / supply, 1000.0 * drop) for net, (_, drop, _) in reports.items()}


def verdict(folder):
    """The sign-off's own word on its ir check, where its report was written."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return "no report.json"
    with open(path) as file:
        checks = json.load(file).get("checks", {})
    if "ir" not in checks:
        return "ir not run"
    items = "; ".join(f"{item['name']} {item['text']}" for item in checks["ir"].get("items", []))
    return f"ir {checks['ir'].get('status', '?')}: {items}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER=SHARE",
                        help="a level's sign-off output folder and its share of the limit in percent")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply, levels added")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, folder, share = entry.split("=")
        levels.append((name, folder, float(share)))
    shares = sum(share for _, _, share in levels)
    if shares > args.limit + 1e-9:
        return common.report(NAME, False, f"the shares add up to {shares:g}%, over the {args.limit:g}%")

    misses = []
    drops = {}
    print("level            rail  drop_%  drop_mV  share_%")
    for name, folder, share in levels:
        try:
            found = rails(folder)
        except ValueError as error:
            return common.report(NAME, False, f"{name}: {error}")
        for net, (percent, millivolts) in sorted(found.items()):
            print(f"{name:16} {net:5} {percent:6.3f} {millivolts:8.2f} {share:8.2f}")
            drops.setdefault(net, []).append((name, percent))
            if percent > share:
                misses.append(f"{name} {net} drops {percent:.3f}%, over its share of {share:g}%")
        print(f"  {name}: {verdict(folder)}")

    # the levels' drops add on each rail
    incomplete = [net for net, entries in drops.items() if len(entries) != len(levels)]
    if incomplete:
        misses.append(f"rail {', '.join(sorted(incomplete))} is not reported at every level")
    sums = {net: sum(percent for _, percent in entries) for net, entries in drops.items()}
    worst = max(sums, key=sums.get)
    for net, total in sorted(sums.items()):
        print(f"{'levels added':16} {net:5} {total:6.3f} {'':8} {args.limit:8.2f}")
        if total > args.limit:
            misses.append(f"{net} drops {total:.3f}% over the levels, over the {args.limit:g}%")

    figure = (f"worst {worst} {sums[worst]:.3f}% over {len(levels)} levels (limit {args.limit:g}%); "
              + ", ".join(f"{name} {max(p for n, p in sum(drops.values(), []) if n == name):.3f}% of {share:g}%"
                          for name, _, share in levels))
    if misses:
        return common.report(NAME, False, f"{'; '.join(misses)}; {figure}")
    return common.report(NAME, True, figure)


if __name__ == "__main__":
    sys.exit(main())
