#!/usr/bin/env python3
"""Derive the derivative's outline from its synthesized netlists.

Standard cells with their scan flops, taps and macros are counted over the
top's core, with every copy of the lane block at its own synthesis.
"""

import argparse
import math
import re
import sys
from pathlib import Path


def lef_sizes(lef_dir):
    sizes = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def instance_masters(netlist, top):
    """Masters of the instances in module top of a flat netlist."""
    masters = []
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        if not inside:
            continue
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            masters.append(match.group(1))
    return masters


def level_area(masters, sizes, scan_pattern, scan_master, blocks):
    cells = 0.0
    macros = 0.0
    flops = 0
    count = 0
    missing = set()
    for master in masters:
        if master in blocks:
            continue
        scan = re.fullmatch(scan_pattern, master)
        if scan:
            master = scan_master % scan.groups()
            flops += 1
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    if missing:
        sys.exit("outline: no LEF size for " + ", ".join(sorted(missing)))
    return cells, macros, flops, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lane", required=True, help="synthesized lane netlist")
    parser.add_argument("--top", required=True, help="synthesized top netlist, lanes as black boxes")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--utilization", type=float, default=0.62)
    parser.add_argument("--aspect", type=float, default=1.3)
    parser.add_argument("--row-height", type=float, default=0.270)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--tap-distance", type=float, default=25.0)
    parser.add_argument("--tap-master", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a fixed core, in which the starting utilization is reported too")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef_dir)
    scan_pattern = r"DFFHQNx([123])_ASAP7_75t_(R|L|SL)"
    scan_master = "SDFHx%s_ASAP7_75t_%s"

    lane = level_area(instance_masters(arguments.lane, "lm_lane"), sizes, scan_pattern, scan_master, set())
    top = level_area(instance_masters(arguments.top, "lamegor_me"), sizes, scan_pattern, scan_master, {"lm_lane"})
    if lane[3] == 0 or top[3] == 0:
        sys.exit("outline: a netlist holds no cells")

    cell_area = arguments.lanes * lane[0] + top[0]
    macro_area = arguments.lanes * lane[1] + top[1]
    tap_width, tap_height = sizes[arguments.tap_master]
    tap_area = tap_width * tap_height

    core_area = (cell_area + macro_area) / arguments.utilization
    for _ in range(4):
        width = math.sqrt(core_area * arguments.aspect)
        height = width / arguments.aspect
        taps = math.ceil(height / arguments.row_height) * (math.ceil(width / arguments.tap_distance) + 2)
        core_area = (cell_area + macro_area + taps * tap_area) / arguments.utilization
    step_y = 2 * arguments.row_height
    step_x = 2 * arguments.site_width
    height = math.ceil(math.sqrt(core_area / arguments.aspect) / step_y - 1e-9) * step_y
    width = math.ceil(core_area / height / step_x - 1e-9) * step_x

    print(f"lane cells {lane[3]} area {lane[0]:.1f} um2 with {lane[2]} scan flops, macros {lane[1]:.1f} um2")
    print(f"top cells {top[3]} area {top[0]:.1f} um2 with {top[2]} scan flops, macros {top[1]:.1f} um2")
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, taps {taps * tap_area:.1f} um2 ({taps})")
    print(f"core {width:.3f} x {height:.3f} um, {width * height:.1f} um2, ratio {width / height:.3f}")
    print(f"die {width + 2 * arguments.margin:.3f} x {height + 2 * arguments.margin:.3f} um, "
          f"{(width + 2 * arguments.margin) * (height + 2 * arguments.margin):.1f} um2")
    print(f"starting utilization {(cell_area + macro_area + taps * tap_area) / (width * height) * 100:.2f}%")
    if arguments.core:
        fixed_width, fixed_height = arguments.core
        fixed_taps = math.ceil(fixed_height / arguments.row_height) * (math.ceil(fixed_width / arguments.tap_distance) + 2)
        used = cell_area + macro_area + fixed_taps * tap_area
        print(f"in the fixed core {fixed_width:.3f} x {fixed_height:.3f} um: starting utilization "
              f"{used / (fixed_width * fixed_height) * 100:.2f}%")


if __name__ == "__main__":
    main()
