#!/usr/bin/env python3
"""Landing gate on the routed block, from the counts of the final stage and
the router's violation report."""

import argparse
import json
import os
import re
import sys

from check_common import report, require

NAME = "route_gate"

# misses that a row of signoff/pending can hold open, by the row's key
PENDING_KEYS = {
    "router_violations": "flow_router_violations",
    "setup_slack_ps": "flow_setup_slack",
    "hold_slack_ps": "flow_hold_slack",
    "electrical_violations": "flow_electrical",
}

COUNTED = ("unmatched_constraints", "unrouted_nets", "unconnected_supplies", "illegal_macros")
FIGURES = ("setup_slack_ps", "hold_slack_ps", "macros", "electrical_violations")


def read_pending(path):
    keys = set()
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_gate(path):
    counts = {}
    details = {}
    setup_lines = []
    unparsed = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            key, _, rest = line.partition(" ")
            if key == "check_setup":
                setup_lines.append(rest)
            elif key in COUNTED and re.match(r"^\d+( |$)", rest):
                value, _, names = rest.partition(" ")
                counts[key] = int(value)
                details[key] = names
            elif key in FIGURES and re.match(r"^[-+]?\d+(\.\d+)?$", rest):
                counts[key] = float(rest)
            else:
                unparsed.append(f"line {number}: {line[:80]}")
    return counts, details, setup_lines, unparsed


# check_setup prints a warning line for each class of miss and then its names
def setup_misses(lines, resets):
    misses = []
    heading = None
    names = []
    blocks = []
    for line in lines:
        if line.startswith("Warning:"):
            if heading:
                blocks.append((heading, names))
            heading = line
            names = []
        elif heading:
            names.append(line.strip())
        else:
            misses.append(f"check_setup printed '{line}' outside a warning")
    if heading:
        blocks.append((heading, names))
    for heading, names in blocks:
        if "missing set_input_delay" in heading:
            # asynchronous resets have no input delay by design
            others = [name for name in names if name not in resets]
            if others or not names:
                misses.append(f"{heading} {' '.join(others)}".strip())
        else:
            misses.append(f"{heading} {' '.join(names[:5])}".strip())
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    require(NAME, [arguments.gate, arguments.drc, arguments.pending, arguments.design])

    with open(arguments.design) as file:
        design = json.load(file)
    resets = {design["reset"]["port"]} | {entry["port"] for entry in design.get("more_resets", [])}
    pending = read_pending(arguments.pending)
    counts, details, setup_lines, unparsed = read_gate(arguments.gate)

    misses = [f"unparsed {line}" for line in unparsed]
    for key in COUNTED + FIGURES:
        if key not in counts:
            misses.append(f"the gate report has no {key}")
    with open(arguments.drc) as file:
        violations = sum(1 for line in file if line.startswith("violation type:"))
    counts["router_violations"] = violations

    for key in COUNTED:
        if counts.get(key, 0) > 0:
            misses.append(f"{counts[key]} {key.replace('_', ' ')}: {details[key][:200]}")
    if counts.get("macros", 1) < 1:
        misses.append("no macro found in the routed block")
    misses.extend(setup_misses(setup_lines, resets))

    held = []
    stale = []
    for key, row in PENDING_KEYS.items():
        value = counts.get(key)
        failing = value is not None and (value < 0 if key.endswith("_slack_ps") else value > 0)
        if failing and row in pending:
            held.append(f"{key} {value:g} (signoff/pending {row})")
        elif failing:
            misses.append(f"{key} {value:g}, not listed in signoff/pending")
        elif row in pending:
            stale.append(row)
    for row in stale:
        misses.append(f"signoff/pending row {row} holds nothing that fails")

    figures = (f"setup {counts.get('setup_slack_ps', float('nan')):+.1f} ps, "
               f"hold {counts.get('hold_slack_ps', float('nan')):+.1f} ps, "
               f"{violations} router violations, {counts.get('unrouted_nets', 0):g} unrouted nets")
    if misses:
        return report(NAME, False, f"{figures}; " + "; ".join(misses))
    return report(NAME, True, figures + ("; open: " + "; ".join(held) if held else ""))


if __name__ == "__main__":
    sys.exit(main())
