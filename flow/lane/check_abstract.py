#!/usr/bin/env python3
"""Hold the lane block's abstract to the rules of its level: M1 to M6 blocked over
the whole block, M7 carrying the supply straps as pins and nothing else, and
every signal pin on M4 or M5 at the block edge."""

import argparse
import re
import sys

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLY_LAYER = "M7"
OPEN_LAYERS = ["M7", "M8", "M9"]
PIN_LAYERS = {"M4": ("west", "east"), "M5": ("south", "north")}


def shapes(text):
    """(layer, rectangle) for each RECT of a PORT or OBS body."""
    found = []
    layer = None
    for match in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", text):
        if match.group(1):
            layer = match.group(1)
        else:
            found.append((layer, tuple(float(value) for value in match.group(2).split())))
    return found


def check(text):
    misses = []
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M)
    if len(macros) != 1:
        return [f"expected one macro, found {len(macros)}"], None
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        return [f"macro {name} has no SIZE"], None
    width, height = float(size.group(1)), float(size.group(2))

    obstructions = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = {}
    for layer, box in (shape for part in obstructions for shape in shapes(part)):
        if layer in OPEN_LAYERS:
            misses.append(f"{layer} is blocked at {' '.join(f'{v:.3f}' for v in box)}, where the top routes")
        x0, y0, x1, y1 = box
        if x0 <= 0.0 and y0 <= 0.0 and x1 >= width and y1 >= height:
            blocked[layer] = True
    for layer in BLOCKED:
        if layer not in blocked:
            misses.append(f"{layer} is not blocked over the whole block")

    supply = {}
    signals = 0
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin, pin_text = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", pin_text)
        pin_shapes = [shape for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin_text, re.S) for shape in shapes(port)]
        if use and use.group(1) in ("POWER", "GROUND"):
            supply[pin] = len(pin_shapes)
            for layer, box in pin_shapes:
                if layer != SUPPLY_LAYER:
                    misses.append(f"supply pin {pin} has a shape on {layer}, not {SUPPLY_LAYER}")
            continue
        signals += 1
        if len(pin_shapes) != 1:
            misses.append(f"pin {pin} has {len(pin_shapes)} shapes")
            continue
        layer, (x0, y0, x1, y1) = pin_shapes[0]
        if layer not in PIN_LAYERS:
            misses.append(f"pin {pin} is on {layer}, not M4 or M5")
            continue
        edges = [edge for edge, flush in (("west", x0 <= 0.0), ("east", x1 >= width),
                                          ("south", y0 <= 0.0), ("north", y1 >= height)) if flush]
        if len(edges) != 1 or edges[0] not in PIN_LAYERS[layer]:
            misses.append(f"pin {pin} on {layer} is not at a {' or '.join(PIN_LAYERS[layer])} edge")
    for net in ("VDD", "VSS"):
        if not supply.get(net):
            misses.append(f"supply pin {net} has no {SUPPLY_LAYER} strap")
    summary = (f"{name} {width:.3f} x {height:.3f} um, {signals} signal pins, "
               f"{' '.join(f'{net} {count} straps' for net, count in sorted(supply.items()))}")
    return misses, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    try:
        text = open(arguments.lef).read()
    except OSError as error:
        print(f"ABSTRACT MISS: {error}")
        return 1
    misses, summary = check(text)
    if summary:
        print(f"abstract: {summary}")
    for miss in misses:
        print(f"ABSTRACT MISS: {miss}")
    print("abstract: PASS" if not misses else f"abstract: FAIL, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
