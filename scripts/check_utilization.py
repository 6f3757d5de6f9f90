#!/usr/bin/env python3
"""Utilization of a floorplan or placed DEF in the outline fixed at RTL freeze.

The outline was sized from the frozen synthesis for 62% starting
utilization. Logic added since then raises the figure, which is reported
against the 62%; the check fails when the core is not the frozen one.
"""

import argparse
import re
import sys

import check_common as common

NAME = "utilization"

# fill and decap are added to close gaps and are not part of the design's area
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=62.0, help="percent at RTL freeze")
    parser.add_argument("--core", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core outline in um")
    args = parser.parse_args()

    lefs = common.expand(args.lef)
    common.require(NAME, [args.design] + lefs)
    sizes = common.read_lef_sizes(lefs)
    try:
        layout = common.read_def(args.design)
    except ValueError as error:
        return common.report(NAME, False, str(error))
    if not layout["rows"]:
        return common.report(NAME, False, f"{args.design} has no rows")

    # core outline from the rows, widened by macros that abut the core edge where rows were cut
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sizes:
            return common.report(NAME, False, f"no LEF size for site {site}")
        width, height, _ = sizes[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))

    missing = set()
    cell_area = tap_area = macro_area = 0.0
    unplaced = 0
    for name, master, status, x, y, orient in layout["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if status == "UNPLACED":
            unplaced += 1
        if kind.startswith("BLOCK"):
            macro_area += width * height
            if x is not None:
                turned = orient in ("E", "W", "FE", "FW")
                boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
        elif kind == "CORE WELLTAP":
            tap_area += width * height
        elif not UNCOUNTED.match(master):
            cell_area += width * height
    if missing:
        return common.report(NAME, False, "no LEF size for " + ", ".join(sorted(missing)))

    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    frozen = abs((right - left) - args.core[0]) < 0.0005 and abs((top - bottom) - args.core[1]) < 0.0005
    figure = (f"{utilization:.2f}% ({args.target:g}% at RTL freeze): cells {cell_area:.1f}, "
              f"taps {tap_area:.1f}, macros {macro_area:.1f} um2 over a core of {right - left:.3f} x {top - bottom:.3f} "
              f"= {core_area:.1f} um2, "
              + ("the frozen outline" if frozen else f"not the frozen {args.core[0]:.3f} x {args.core[1]:.3f}"))
    if unplaced:
        figure += f"; {unplaced} components unplaced"
    return common.report(NAME, frozen, figure)


if __name__ == "__main__":
    sys.exit(main())
