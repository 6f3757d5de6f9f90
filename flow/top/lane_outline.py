#!/usr/bin/env python3
"""Write a LEF of the lane block's outline, for the top's floorplan before the lane has its abstract."""

import argparse
import re
import sys
from pathlib import Path

# pins toward dispatch and toward the pool
DISPATCH_SIDE = ("clk", "rst", "scan_en", "scan_in", "scan_out", "event_valid", "event_data", "event_taken")
POOL_SIDE = ("command_valid", "command", "command_space", "completion_valid", "completion")


def port_directions(rtl):
    text = Path(rtl).read_text()
    header = text[text.index("module lm_lane"):text.index(");")]
    directions = {}
    for match in re.finditer(r"\b(input|output)\s+[\w:]+(?:\s*\[[^\]]*\])*\s+(\w+)", header):
        directions[match.group(2)] = match.group(1).upper()
    return directions


def port_widths(netlist):
    """Bits of each port of the first lane instance in the top's netlist."""
    text = Path(netlist).read_text()
    start = re.search(r"^\s*lm_lane\s+\S+\s*\(", text, re.M)
    if not start:
        sys.exit("lane_outline: the netlist has no lm_lane instance")
    body = text[start.end():text.index(");", start.end())]
    widths = {}
    for match in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
        value = match.group(2).strip()
        widths[match.group(1)] = len(value.strip("{} ").split(",")) if value.startswith("{") else 1
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl/lm_lane.sv")
    parser.add_argument("--size", required=True, nargs=2, type=float)
    parser.add_argument("--out", required=True)
    parser.add_argument("--split", choices=("halves", "whole"), default="halves",
                        help="the two pin groups in the two halves of the edge, or one after the other")
    arguments = parser.parse_args()

    width, height = arguments.size
    directions = port_directions(arguments.rtl)
    widths = port_widths(arguments.netlist)
    if set(directions) != set(widths) or set(widths) != set(DISPATCH_SIDE + POOL_SIDE):
        sys.exit(f"lane_outline: ports differ between the RTL {sorted(directions)} and the netlist {sorted(widths)}")

    # Every pin stands on M5 at the south edge, on tracks that stay on the
    # grid when the block is mirrored. A block wide enough takes the dispatch
    # group in the west half and the pool group in the east half, a narrow
    # one takes them one after the other along the whole edge.
    if arguments.split == "halves":
        groups = ((DISPATCH_SIDE, 0.5, width / 2), (POOL_SIDE, width / 2, width - 0.5))
    else:
        groups = ((DISPATCH_SIDE + POOL_SIDE, 0.3, width - 0.3),)
    pitch = 0.048
    pin_width, pin_depth = 0.024, 0.084
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO lm_lane",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for group, begin, end in groups:
        names = [f"{port}[{bit}]" if widths[port] > 1 else port
                 for port in group for bit in range(widths[port])]
        tracks = int((end - begin) / pitch)
        step = max(1, tracks // len(names))
        if step * len(names) > tracks:
            sys.exit(f"lane_outline: {len(names)} pins do not fit {end - begin:.2f} um")
        first = int(begin / pitch) + 1
        for index, name in enumerate(names):
            x = (first + index * step) * pitch
            port = name.split("[")[0]
            lines += [f"  PIN {name}", f"    DIRECTION {directions[port]} ;", "    USE SIGNAL ;",
                      "    PORT", "      LAYER M5 ;",
                      f"      RECT {x - pin_width / 2:.3f} 0.000 {x + pin_width / 2:.3f} {pin_depth:.3f} ;",
                      "    END", f"  END {name}"]

    # supply straps on M7, as the block's own grid brings them up
    for net, use, start in (("VDD", "POWER", 1.2), ("VSS", "GROUND", 6.6)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        x = start
        while x + 0.544 < width:
            lines.append(f"      RECT {x:.3f} 0.000 {x + 0.544:.3f} {height:.3f} ;")
            x += 10.8
        lines += ["    END", f"  END {net}"]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 0.300 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END lm_lane", "END LIBRARY"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"lane_outline: {arguments.out}, {width:.3f} x {height:.3f} um, "
          f"{sum(widths.values())} signal pins")


if __name__ == "__main__":
    main()
