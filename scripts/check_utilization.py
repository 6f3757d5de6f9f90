#!/usr/bin/env python3
"""Starting utilization over all levels in the outline fixed at RTL freeze.

The outline was sized for 62% starting utilization, counted over all levels:
standard cells with scan flops, taps and macros of the top and of every copy of
each hardened block, over the top's core. Logic added since then raises the
figure, which is reported against the 62%. The check fails when the core or the
die is not the frozen one, or when a block's copies are not all found.
"""

import argparse
import re
import sys

import check_common as common

NAME = "utilization"

# fill and decap are added to close gaps and are not part of the design's area
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")


def frozen_outline(path):
    """Frozen core and, where the core margin is set, the die, from the layout settings."""
    text = common.read_text(path)
    core = re.search(r"^\s*set\s+frozen_core\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", text, re.M)
    if not core:
        raise ValueError(f"{path} sets no frozen_core, so the outline frozen at RTL freeze is unknown")
    width, height = float(core.group(1)), float(core.group(2))
    margin = re.search(r"^\s*set\s+core_margin\s+([\d.]+)", text, re.M)
    die = (width + 2 * float(margin.group(1)), height + 2 * float(margin.group(1))) if margin else None
    return (width, height), die


def level(path, sizes, blocks):
    """Areas of one level's DEF, its core and die, and the copies of each block it places."""
    layout = common.read_def(path)
    if not layout["rows"]:
        raise ValueError(f"{path} has no rows")
    text = common.read_text(path)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)

    # core from the rows, widened by macros that abut the core edge where rows were cut
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sizes:
            raise ValueError(f"no LEF size for site {site}")
        width, height, _ = sizes[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))

    found = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "unplaced": 0, "copies": {}, "missing": set()}
    for _, master, status, x, y, orient in layout["components"]:
        if master in blocks:
            found["copies"][master] = found["copies"].get(master, 0) + 1
            continue
        if master not in sizes:
            found["missing"].add(master)
            continue
        width, height, kind = sizes[master]
        if status == "UNPLACED":
            found["unplaced"] += 1
        if kind.startswith("BLOCK"):
            found["macros"] += width * height
            if x is not None:
                turned = orient in ("E", "W", "FE", "FW")
                boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
        elif kind == "CORE WELLTAP":
            found["taps"] += width * height
        elif not UNCOUNTED.match(master):
            found["cells"] += width * height
    found["core"] = (max(box[2] for box in boxes) - min(box[0] for box in boxes),
                     max(box[3] for box in boxes) - min(box[1] for box in boxes))
    found["die"] = ((int(die.group(3)) - int(die.group(1))) / units,
                    (int(die.group(4)) - int(die.group(2))) / units) if die else None
    return found


def same(first, second):
    return abs(first[0] - second[0]) < 0.0005 and abs(first[1] - second[1]) < 0.0005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="the top's floorplan")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF=COPIES",
                        help="a hardened block's floorplan and the copies that the top must place")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings that set frozen_core")
    parser.add_argument("--target", type=float, default=62.0, help="percent at RTL freeze")
    args = parser.parse_args()

    lefs = common.expand(args.lef)
    blocks = {}
    for entry in args.block:
        master, path, copies = entry.split("=")
        blocks[master] = (path, int(copies))
    common.require(NAME, [args.design, args.settings] + [path for path, _ in blocks.values()] + lefs)
    sizes = common.read_lef_sizes(lefs)
    try:
        frozen_core, frozen_die = frozen_outline(args.settings)
        top = level(args.design, sizes, blocks)
        inner = {master: level(path, sizes, {}) for master, (path, _) in blocks.items()}
    except ValueError as error:
        return common.report(NAME, False, str(error))
    missing = top["missing"].union(*(found["missing"] for found in inner.values()))
    if missing:
        return common.report(NAME, False, "no LEF size for " + ", ".join(sorted(missing)))

    # every level's area over the top's core
    misses = []
    areas = {kind: top[kind] for kind in ("cells", "taps", "macros")}
    rows = [("top", 1, top)]
    for master, (_, copies) in blocks.items():
        placed = top["copies"].get(master, 0)
        if placed != copies:
            misses.append(f"{placed} copies of {master} in the top, {copies} expected")
        for kind in areas:
            areas[kind] += placed * inner[master][kind]
        rows.append((master, placed, inner[master]))
    width, height = top["core"]
    utilization = 100.0 * sum(areas.values()) / (width * height)

    print("level            copies      cells      taps     macros  um2 each")
    for name, copies, found in rows:
        print(f"{name:16} {copies:6} {found['cells']:10.1f} {found['taps']:9.1f} {found['macros']:10.1f}")
    if not same(top["core"], frozen_core):
        misses.append(f"core {width:.3f} x {height:.3f}, not the frozen {frozen_core[0]:.3f} x {frozen_core[1]:.3f}")
    die = "die unchecked, since the settings set no core_margin"
    if frozen_die:
        die = f"die {frozen_die[0]:.3f} x {frozen_die[1]:.3f}"
        if top["die"] is None or not same(top["die"], frozen_die):
            shown = f"{top['die'][0]:.3f} x {top['die'][1]:.3f}" if top["die"] else "missing"
            misses.append(f"die {shown}, not the frozen {die[4:]}")
    unplaced = top["unplaced"] + sum(found["unplaced"] for found in inner.values())

    figure = (f"{utilization:.2f}% ({args.target:g}% at RTL freeze): cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
              f"macros {areas['macros']:.1f} um2 over a core of {width:.3f} x {height:.3f} = {width * height:.1f} um2")
    if unplaced:
        figure += f"; {unplaced} components unplaced"
    if misses:
        return common.report(NAME, False, f"{figure}; {'; '.join(misses)}")
    return common.report(NAME, True, f"{figure}, the frozen outline ({die})")


if __name__ == "__main__":
    sys.exit(main())
