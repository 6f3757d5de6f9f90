#!/usr/bin/env python3
"""Hold a placed DEF of one level and that level's flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys

from pin_table import order, read_table

# Ports of each level by edge, with the part of the edge they may take and,
# where the level fixes it, their layer.
LEVELS = {
    "lane": {
        "signal_top": 6,
        "supply_layer": "M7",
        "sides": [
            (("event_*", "clk", "rst", "scan_*"), "south", (0.0, 1.0), "M5"),
            (("command*", "completion*"), "east", (0.0, 1.0), "M4"),
        ],
    },
    "top": {
        "signal_top": 7,
        "supply_layer": "M9",
        "lanes": 8,
        "sides": [
            (("rpl_*",), "west", (0.0, 1.0), None),
            (("fill_*",), "east", (0.0, 1.0), None),
            (("ord_*",), "north", (0.0, 0.5), None),
            (("ahb_*",), "south", (0.0, 0.5), None),
            (("clk_*", "rst_*", "scan_*"), "south", (0.4, 0.6), None),
        ],
    },
}

# placed DEF orientation to its name in the flow
ORIENTS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# a pin shape in database units, turned by the pin's orientation and moved to its place
PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

STORAGE = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7")
REPEATER = re.compile(r"(CK)?(BUF|HB|INV)\w*_ASAP7")
ASYNCHRONOUS = re.compile(r"DFFASR\w*_ASAP7")
EPSILON = 1e-6


def read_settings(paths):
    """Every variable that the settings files leave set, sourced in order by a Tcl shell."""
    script = ("set before [info vars]\n"
              "foreach path $argv { source $path }\n"
              "fconfigure stdout -translation binary\n"
              "foreach name [lsort [info vars]] {\n"
              "    if {$name in $before || $name eq \"before\" || [array exists $name]} continue\n"
              "    puts -nonewline \"$name\\x00[set $name]\\x00\"\n"
              "}\n")
    result = subprocess.run(["tclsh", "/dev/stdin", *paths], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"settings {' '.join(paths)} did not source: {result.stderr.strip()}")
    fields = result.stdout.split("\x00")
    return dict(zip(fields[0::2], fields[1::2]))


def lef_tokens(path):
    with open(path) as file:
        text = re.sub(r"#[^\n\"]*$", "", file.read(), flags=re.M)
    return re.findall(r'"[^"]*"|[^\s;]+|;', text)


def read_lef(paths):
    """Routing layers with their direction, and each macro's size, class, pins and blockages."""
    layers, masters = {}, {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0

        def statement():
            nonlocal index
            start = index
            while tokens[index] != ";":
                index += 1
            index += 1
            return tokens[start:index - 1]

        def shapes(end_words):
            # LAYER and RECT statements up to a lone END
            nonlocal index
            found, layer = [], None
            while tokens[index] != "END":
                words = statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word != "MASK"]
                    if words[1] == "MASK":
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += end_words
            return found

        while index < len(tokens):
            word = tokens[index]
            if word == "LAYER" and tokens[index + 2] != ";":
                name = tokens[index + 1]
                end = index + 2
                while not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                body = tokens[index + 2:end]
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
                direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else None
                if kind == "ROUTING":
                    layers[name] = direction
                index = end + 2
            elif word == "MACRO":
                name = tokens[index + 1]
                index += 2
                master = {"width": 0.0, "height": 0.0, "class": "CORE", "pins": {}, "obstructions": []}
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    if tokens[index] == "PIN":
                        pin = tokens[index + 1]
                        index += 2
                        use, geometry = "SIGNAL", []
                        while not (tokens[index] == "END" and tokens[index + 1] == pin):
                            if tokens[index] == "PORT":
                                index += 1
                                geometry += shapes(1)
                            else:
                                words = statement()
                                if words[0] == "USE":
                                    use = words[1]
                        index += 2
                        master["pins"][pin] = (use, geometry)
                    elif tokens[index] == "OBS":
                        index += 1
                        master["obstructions"] += shapes(1)
                    else:
                        words = statement()
                        if words[0] == "SIZE":
                            master["width"], master["height"] = float(words[1]), float(words[3])
                        elif words[0] == "CLASS":
                            master["class"] = " ".join(words[1:])
                index += 2
                masters[name] = master
            elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
                          "SPACINGTABLE"):
                name = tokens[index + 1] if word not in ("UNITS", "PROPERTYDEFINITIONS") else word
                while not (tokens[index] == "END" and tokens[index + 1] == name):
                    index += 1
                index += 2
            elif word == "END":
                index += 2
            else:
                statement()
    return layers, masters


def sections(text):
    return {match.group(1): match.group(2) for match in re.finditer(
        r"^(COMPONENTS|PINS|NETS)\b(.*?)^END \1", text, re.S | re.M)}


def pin_box(box, orient, x, y):
    a, b, c, d = PIN_TURNS[orient]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(value) for value in match) for match in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    parts = sections(text)

    components = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components.append({
            "name": plain(name),
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        supply = bool(re.search(r"\+ USE (POWER|GROUND)", entry))
        shapes = []
        for port in re.split(r"\+ PORT\b", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            for shape in re.finditer(r"\+ LAYER (\S+)[^(;]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((shape.group(1), pin_box(tuple(map(int, shape.groups()[1:])), place.group(3),
                                                      int(place.group(1)), int(place.group(2)))))
        use = re.search(r"\+ USE (\w+)", entry)
        pins.append({"name": plain(match.group(1)), "supply": supply, "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes})

    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[plain(match.group(1))] = [(plain(owner), plain(pin)) for owner, pin in
                                           re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return {"units": units, "die": die, "rows": rows, "tracks": tracks, "components": components,
            "pins": pins, "nets": nets}


def turn(box, orient, width, height):
    """A shape of a master in microns from its origin, once the master is placed in this orientation."""
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (x0, y0, x1, y1)


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= EPSILON:
        return "west"
    if x1 >= width - EPSILON:
        return "east"
    if y0 <= EPSILON:
        return "south"
    if y1 >= height - EPSILON:
        return "north"
    return "inside"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


def on_grid(value, pitch, offset=0.0):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-4


def follow_chains(design, masters, scan, chain_count, lane_block):
    """Each chain from its scan_in port through scan inputs, buffers and lane segments to a port."""
    kinds = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net

    def reached(net, depth=0):
        found = []
        for owner, pin in design["nets"].get(net, []):
            master = kinds.get(owner, "")
            if owner == "PIN" and pin.startswith("scan_out["):
                found.append(("PIN", pin))
            elif scan(master) and pin == "SI":
                found.append((owner, pin))
            elif master == lane_block and pin.startswith("scan_in["):
                found.append((owner, pin))
            elif REPEATER.match(master) and pin == "A" and depth < 8:
                found += reached(net_of.get((owner, "Y")), depth + 1)
        return found

    chains, misses = {}, []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        if net is None:
            misses.append(f"chain {index} has no {port} port with a net")
            continue
        flops, segments = [], []
        while True:
            steps = reached(net)
            if len(steps) != 1:
                if not steps:
                    misses.append(f"chain {index} stops after {len(flops)} flops, reaching no scan input or port")
                else:
                    misses.append(f"chain {index} forks after {len(flops)} flops")
                break
            owner, pin = steps[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    misses.append(f"chain {index} ends at {pin}")
                break
            if owner in flops or len(flops) > len(kinds):
                misses.append(f"chain {index} loops at {owner}")
                break
            if kinds[owner] == lane_block:
                segment = pin.replace("scan_in", "scan_out")
                segments.append(f"{owner} {segment}")
                net = net_of.get((owner, segment))
                continue
            flops.append(owner)
            net = net_of.get((owner, "QN"))
        chains[index] = (flops, segments)
    return chains, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--floorplan", help="DEF of the level's floorplan, for the starting utilization")
    parser.add_argument("--lef", required=True, nargs="+", help="the kit's, the macros' and the blocks' LEF")
    parser.add_argument("--settings", required=True, nargs="+", help="settings in the order the flow sources them")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]

    misses = []
    settings = read_settings(arguments.settings)
    layers, masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    if not design["components"] or not design["rows"]:
        raise ValueError(f"{arguments.def_file} has no components or no rows")

    # outline
    die = [value / units for value in design["die"]]
    if arguments.level == "lane":
        width, height = float(settings["die_width"]), float(settings["die_height"])
        margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
        core = (margin_x, margin_y, width - margin_x, height - margin_y)
        wanted = f"the lane's {settings['arrangement']} die"
    else:
        margin = float(settings["core_margin"])
        core = (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"]))
        width, height = core[2] + margin, core[3] + margin
        wanted = "the fixed outline"
    found = f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}"
    print(f"outline: die {found} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    if max(abs(a - b) for a, b in zip(die, (0.0, 0.0, width, height))) > 0.5 / units:
        misses.append(f"die {found} um is not {wanted} of {width:.3f} x {height:.3f} um")
    row_height = float(settings["row_height"])
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        box = (x / units, y / units, (x + count_x * step_x) / units, y / units + count_y * row_height)
        if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or \
                box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON:
            misses.append(f"a row at {box[0]:.3f} {box[1]:.3f} lies outside the core")
            break

    # every component placed, with a known master
    macros, cells = [], []
    outline_misses = len(misses)
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            misses.append(f"component {component['name']} has master {component['master']}, which no LEF defines")
            continue
        if component["status"] == "UNPLACED":
            misses.append(f"component {component['name']} is not placed")
            continue
        turned = component["orient"] in ("W", "E", "FW", "FE")
        width_um, height_um = (master["height"], master["width"]) if turned else (master["width"], master["height"])
        x, y = component["x"] / units, component["y"] / units
        component["box"] = (x, y, x + width_um, y + height_um)
        component["area"] = master["width"] * master["height"]
        component["fixed"] = component["status"] in ("FIXED", "FIRM", "COVER")
        (macros if master["class"].startswith("BLOCK") else cells).append(component)
    if len(misses) > outline_misses:
        return report(misses)

    # utilization: the placer's density over the free core, and all instances over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(components):
        counted = [component for component in components
                   if not masters[component["master"]]["class"].startswith(("CORE SPACER", "CORE ANTENNA"))]
        fixed = sum(component["area"] for component in counted if component["fixed"])
        movable = sum(component["area"] for component in counted if not component["fixed"])
        return (fixed + movable) / core_area, movable / (core_area - fixed)

    overall, density = utilization(macros + cells)
    ceiling = float(settings["place_density_incremental"])
    if arguments.floorplan:
        start = read_def(arguments.floorplan)
        for component in start["components"]:
            master = masters[component["master"]]
            component["area"] = master["width"] * master["height"]
            component["fixed"] = component["status"] in ("FIXED", "FIRM", "COVER")
        start_overall, start_density = utilization(start["components"])
        print(f"utilization at the floorplan: {100 * start_overall:.1f}% of the core, "
              f"{100 * start_density:.1f}% of the free core")
    # the refined placement's target density is the ceiling over the free core, and a level
    # that sets place_utilization_limit is also held to it over the whole core
    limit = float(settings.get("place_utilization_limit", 1.0))
    shown = f" (limit {100 * limit:.0f}%)" if "place_utilization_limit" in settings else ""
    print(f"utilization placed: {100 * overall:.1f}% of the core{shown}, "
          f"{100 * density:.1f}% of the free core (ceiling {100 * ceiling:.0f}%)")
    if density > ceiling + EPSILON:
        misses.append(f"placed density {100 * density:.1f}% is over the ceiling of {100 * ceiling:.0f}%")
    if overall > limit + EPSILON:
        misses.append(f"placed utilization {100 * overall:.1f}% is over the limit of {100 * limit:.0f}%")

    # macros
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    by_name = {macro["name"]: macro for macro in macros}

    def pin_sides(macro):
        master = masters[macro["master"]]
        return {side_of(turn(box, macro["orient"], master["width"], master["height"]),
                        master["width"], master["height"])
                for use, geometry in master["pins"].values() if use == "SIGNAL" for _, box in geometry}

    off_tracks = 0
    for macro in macros:
        master = masters[macro["master"]]
        for pin, (use, geometry) in master["pins"].items():
            if use != "SIGNAL":
                continue
            for layer, box in geometry:
                axis = "Y" if layers.get(layer) == "HORIZONTAL" else "X"
                track = design["tracks"].get((layer, axis))
                if track is None:
                    continue
                x0, y0, x1, y1 = turn(box, macro["orient"], master["width"], master["height"])
                centre = (macro["box"][1] + (y0 + y1) / 2) if axis == "Y" else (macro["box"][0] + (x0 + x1) / 2)
                if not on_grid(centre, track[2] / units, track[0] / units):
                    off_tracks += 1
                    misses.append(f"macro {macro['name']} pin {pin} on {layer} at {centre:.3f} is off the "
                                  f"{layer} tracks")
                    break
            else:
                continue
            break
    print(f"macros: {len(macros)}, every signal pin on its tracks" if not off_tracks else
          f"macros: {len(macros)}, {off_tracks} with pins off their tracks")

    # keep-outs: no macro over another or in its halo, no cell in a halo
    pair = set()
    if arguments.level == "lane":
        pair = {macro["name"] for macro in macros if macro["master"] == settings["lane_macro"]}
    keepouts = [(macro["name"], (macro["box"][0] - halo_x + 0.001, macro["box"][1] - halo_y + 0.001,
                                 macro["box"][2] + halo_x - 0.001, macro["box"][3] + halo_y - 0.001))
                for macro in macros]
    for first, macro in enumerate(macros):
        for other in macros[first + 1:]:
            if overlap(macro["box"], other["box"]):
                misses.append(f"macros {macro['name']} and {other['name']} overlap")
    for macro in macros:
        for name, keepout in keepouts:
            # the level macro pair stands a track gap apart by design, checked below
            if name != macro["name"] and not {name, macro["name"]} <= pair and overlap(macro["box"], keepout) \
                    and not overlap(macro["box"], by_name[name]["box"]):
                misses.append(f"macro {macro['name']} lies in the keep-out of {name}")
    intruders = [(cell["name"], name) for cell in cells for name, keepout in keepouts
                 if overlap(cell["box"], keepout)]
    for cell, name in intruders[:10]:
        misses.append(f"cell {cell} lies in the keep-out of {name}")
    if len(intruders) > 10:
        misses.append(f"{len(intruders) - 10} more cells lie in macro keep-outs")

    if arguments.level == "lane":
        # level macro pair against the west and north core edges
        pitch, gap = float(settings["macro_track_pitch"]), float(settings["track_gap"])
        pair_macros = sorted((macro for macro in macros if macro["name"] in pair), key=lambda macro: order(macro["name"]))
        if len(pair_macros) != 2:
            misses.append(f"{len(pair_macros)} {settings['lane_macro']} macros in the lane, two expected")
        else:
            upper, lower = pair_macros
            for macro, wanted in ((upper, "MY"), (lower, "R180")):
                orient = ORIENTS[macro["orient"]]
                if orient != wanted:
                    misses.append(f"level macro {macro['name']} is {orient}, not {wanted}")
                if abs(macro["box"][0] - core[0]) > 0.5 / units:
                    misses.append(f"level macro {macro['name']} at x {macro['box'][0]:.3f} is not against "
                                  f"the west core edge at {core[0]:.3f}")
            if not 0.0 <= core[3] - upper["box"][3] < pitch:
                misses.append(f"level macro {upper['name']} ends at y {upper['box'][3]:.3f}, not within a "
                              f"track of the north core edge at {core[3]:.3f}")
            if abs(upper["box"][1] - lower["box"][3] - gap) > 0.5 / units:
                misses.append(f"level macro {lower['name']} ends at y {lower['box'][3]:.3f}, not {gap:.3f} um "
                              f"below {upper['name']}")
            print(f"level macros: {upper['name']} {ORIENTS[upper['orient']]} at {upper['box'][0]:.3f} "
                  f"{upper['box'][1]:.3f}, {lower['name']} {ORIENTS[lower['orient']]} at {lower['box'][0]:.3f} "
                  f"{lower['box'][1]:.3f}")
    else:
        # lane blocks in two rows on either side of the pool column
        lane_pattern = re.compile(settings["lane_pattern"])
        blocks = {}
        for macro in macros:
            if macro["master"] == settings["lane_block"]:
                match = lane_pattern.fullmatch(macro["name"])
                if not match:
                    misses.append(f"lane block {macro['name']} matches no lane")
                else:
                    blocks[int(match.group(1))] = macro
        if sorted(blocks) != list(range(level["lanes"])):
            misses.append(f"lane blocks {sorted(blocks)}, lanes 0 to {level['lanes'] - 1} expected")
        pool = sorted((macro for macro in macros if macro["master"] == settings["pool_macro"]),
                      key=lambda macro: order(macro["name"]))
        if len(pool) != 4:
            misses.append(f"{len(pool)} {settings['pool_macro']} macros in the top, four expected")
        pool_west = min((macro["box"][0] for macro in pool), default=core[0])
        pool_east = max((macro["box"][2] for macro in pool), default=core[2])
        quarter = level["lanes"] // 4
        track = float(settings["macro_track_pitch"])
        for lane, block in sorted(blocks.items()):
            row = "north" if lane < 2 * quarter else "south"
            side = "west" if lane % (2 * quarter) < quarter else "east"
            wanted = {("north", "west"): "R0", ("north", "east"): "MY",
                      ("south", "west"): "MX", ("south", "east"): "R180"}[(row, side)]
            orient = ORIENTS[block["orient"]]
            x0, y0, x1, y1 = block["box"]
            found_row = "the north row" if 0.0 <= core[3] - y1 < track else \
                "the south row" if 0.0 <= y0 - core[1] < track else "neither row"
            found_side = "west of" if x1 <= pool_west + EPSILON else "east of" if x0 >= pool_east - EPSILON else "over"
            if (found_row, found_side) != (f"the {row} row", f"{side} of"):
                misses.append(f"lane block {block['name']} stands in {found_row} {found_side} the pool, "
                              f"lane {lane} belongs in the {row} row {side} of the pool")
            if orient != wanted:
                misses.append(f"lane block {block['name']} is {orient}, not {wanted}")
            offset = 0.5 * track if orient in ("MY", "R180") else 0.0
            if not on_grid(x0, track, offset):
                wanted_x = f"{offset:.3f} um past a multiple" if offset else "a multiple"
                misses.append(f"lane block {block['name']} origin x {x0:.3f} is not {wanted_x} of {track:.3f} um")
            if not on_grid(y0, track):
                misses.append(f"lane block {block['name']} origin y {y0:.3f} is not a multiple of {track:.3f} um")
        print(f"lane blocks: {len(blocks)}, " + ", ".join(
            f"{lane} {ORIENTS[block['orient']]}" for lane, block in sorted(blocks.items())))

        # pool macros against the east side of the pool column, facing west
        east_blocks = [block["box"][0] for block in blocks.values() if block["box"][0] >= pool_east - EPSILON]
        column_east = min(east_blocks, default=core[2])
        site = float(settings["site_width"])
        for macro in pool:
            sides = pin_sides(macro)
            if sides != {"west"}:
                misses.append(f"pool macro {macro['name']} faces {' '.join(sorted(sides))}, not west")
            space = column_east - macro["box"][2] - halo_x
            if not -EPSILON <= space < site:
                misses.append(f"pool macro {macro['name']} ends at x {macro['box'][2]:.3f}, {space + halo_x:.3f} um "
                              f"from the pool column's east side at {column_east:.3f}")
        print(f"pool macros: {len(pool)} at x {pool_west:.3f} to {pool_east:.3f}, "
              f"pool column east side at {column_east:.3f}")

    # pins against the pin table
    signal_pins = [pin for pin in design["pins"] if not pin["supply"]]
    supply_pins = [pin for pin in design["pins"] if pin["supply"]]
    try:
        table = read_table(settings["pin_table"])
    except (OSError, ValueError) as error:
        misses.append(f"pin table {settings['pin_table']} cannot be read: {error}")
        table = {}
    die_dbu = design["die"]
    off = []
    matched = 0
    for pin in signal_pins:
        if pin["name"] not in table:
            off.append(f"pin {pin['name']} is not in the pin table")
            continue
        layer, edge, box = table[pin["name"]]
        wanted = tuple(round(value * units) for value in box)
        if len(pin["shapes"]) != 1:
            off.append(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the pin table one")
            continue
        found_layer, found = pin["shapes"][0]
        flush = {"west": found[0] == die_dbu[0], "east": found[2] == die_dbu[2],
                 "south": found[1] == die_dbu[1], "north": found[3] == die_dbu[3]}
        if found_layer != layer:
            off.append(f"pin {pin['name']} is on {found_layer}, the pin table has {layer}")
        elif max(abs(a - b) for a, b in zip(found, wanted)) > 1:
            off.append(f"pin {pin['name']} at {' '.join(f'{v / units:.3f}' for v in found)} is off "
                       f"its table position {' '.join(f'{v:.3f}' for v in box)}")
        elif not flush.get(edge):
            off.append(f"pin {pin['name']} is not flush with the {edge} edge")
        else:
            matched += 1
    absent = sorted(set(table) - {pin["name"] for pin in signal_pins}, key=order)
    for name in absent:
        off.append(f"port {name} of the pin table has no pin in the layout")
    misses += off[:20]
    if len(off) > 20:
        misses.append(f"{len(off) - 20} more pin table misses")
    print(f"pins: {matched} of {len(signal_pins)} signal pins as {settings['pin_table']} has them, "
          f"{len(absent)} of its {len(table)} ports missing")

    # pin sides by port group
    width_die, height_die = die_dbu[2] - die_dbu[0], die_dbu[3] - die_dbu[1]
    sided = 0
    for pin in signal_pins:
        rules = [rule for rule in level["sides"] if any(fnmatch.fnmatchcase(pin["name"], pattern)
                                                        for pattern in rule[0])]
        if not rules:
            misses.append(f"pin {pin['name']} belongs to no port group of the {arguments.level}")
            continue
        if not pin["shapes"]:
            continue
        _, edge, (begin, end), wanted_layer = rules[0]
        layer, box = pin["shapes"][0]
        found = ("west" if box[0] == die_dbu[0] else "east" if box[2] == die_dbu[2] else
                 "south" if box[1] == die_dbu[1] else "north" if box[3] == die_dbu[3] else "inside")
        along = ((box[0] + box[2]) / 2 - die_dbu[0]) / width_die if edge in ("north", "south") else \
            ((box[1] + box[3]) / 2 - die_dbu[1]) / height_die
        if found != edge:
            misses.append(f"pin {pin['name']} is on the {found} edge, not {edge}")
        elif not begin <= along <= end:
            misses.append(f"pin {pin['name']} at {100 * along:.1f}% of the {edge} edge is outside "
                          f"{100 * begin:.0f}% to {100 * end:.0f}%")
        elif wanted_layer and layer != wanted_layer:
            misses.append(f"pin {pin['name']} on the {edge} edge is on {layer}, not {wanted_layer}")
        else:
            sided += 1
    print(f"pin sides: {sided} of {len(signal_pins)} signal pins on their edges")

    # routing layers
    top_layer = level["signal_top"]
    for key in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[key])
        if low is None or high is None or low < 2 or high > top_layer:
            misses.append(f"{key} {settings[key]} reaches outside M2-M{top_layer}")
    if layer_number(settings["top_signal_layer"]) != top_layer:
        misses.append(f"top_signal_layer {settings['top_signal_layer']} is not M{top_layer}")
    supply_layer = level["supply_layer"]
    if settings["supply_pin_layer"] != supply_layer:
        misses.append(f"supply_pin_layer {settings['supply_pin_layer']} is not {supply_layer}")
    for pin in signal_pins:
        for layer, _ in pin["shapes"]:
            number = layer_number(layer)
            if number is None or not 2 <= number <= top_layer:
                misses.append(f"pin {pin['name']} is on {layer}, outside M2-M{top_layer}")
    for use in ("POWER", "GROUND"):
        found = [pin for pin in supply_pins if pin["use"] == use]
        if not found:
            misses.append(f"no {use.lower()} pin")
        for pin in found:
            layers_found = sorted({layer for layer, _ in pin["shapes"]})
            if layers_found != [supply_layer]:
                misses.append(f"supply pin {pin['name']} is on {' '.join(layers_found) or 'no layer'}, "
                              f"not {supply_layer}")
    print(f"layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
          f"supply pins {' '.join(sorted({pin['name'] for pin in supply_pins}))} on {supply_layer}")

    # the lane's abstract: supply pins alone on M7, blockages on M1 to M6
    if arguments.level == "top":
        block = masters.get(settings["lane_block"])
        if block is None:
            misses.append(f"no LEF holds {settings['lane_block']}")
        else:
            lane_top = LEVELS["lane"]["signal_top"]
            lane_supply = LEVELS["lane"]["supply_layer"]
            for pin, (use, geometry) in sorted(block["pins"].items(), key=lambda item: order(item[0])):
                for layer in sorted({layer for layer, _ in geometry}):
                    number = layer_number(layer)
                    if use in ("POWER", "GROUND") and layer != lane_supply:
                        misses.append(f"{settings['lane_block']} supply pin {pin} is on {layer}, not {lane_supply}")
                    elif use not in ("POWER", "GROUND") and (number is None or number > lane_top):
                        misses.append(f"{settings['lane_block']} pin {pin} is on {layer}, above M{lane_top}")
            blocked = sorted({layer for layer, _ in block["obstructions"]}, key=order)
            wanted = [f"M{number}" for number in range(1, lane_top + 1)]
            if blocked != wanted:
                misses.append(f"{settings['lane_block']} blocks {' '.join(blocked) or 'no layer'}, "
                              f"not {' '.join(wanted)}")
            supply = sum(1 for use, _ in block["pins"].values() if use in ("POWER", "GROUND"))
            print(f"lane abstract: {len(block['pins']) - supply} signal and {supply} supply pins, "
                  f"blockages on {' '.join(blocked)}")

    # scan flops: every flop but the reset synchronizers' stages
    scan_glob = settings["scan_flop_master"].replace("%s", "*")

    def scan(master):
        return fnmatch.fnmatchcase(master, scan_glob)

    first_stage = re.compile(settings["sync_first_stage"])
    flops = [cell for cell in cells if STORAGE.match(cell["master"])]
    scan_flops = [cell for cell in flops if scan(cell["master"])]
    resets = {match.group(1) for cell in flops if not scan(cell["master"]) and ASYNCHRONOUS.match(cell["master"])
              for match in [first_stage.search(cell["name"])] if match}
    exempt = [cell for cell in flops if not scan(cell["master"]) and ASYNCHRONOUS.match(cell["master"])
              and any(cell["name"].startswith(prefix + ".") for prefix in resets)]
    plain_flops = [cell for cell in flops if not scan(cell["master"]) and cell not in exempt]
    for cell in plain_flops[:10]:
        misses.append(f"flop {cell['name']} ({cell['master']}) is not a scan flop")
    if len(plain_flops) > 10:
        misses.append(f"{len(plain_flops) - 10} more flops are not scan flops")
    print(f"scan flops: {len(scan_flops)} of {len(flops)} flops, "
          f"{len(exempt)} reset synchronizer stages left out ({' '.join(sorted(resets)) or 'none'})")

    # chains
    counts = [int(count) for count in settings["scan_chain_counts"].split()]
    chain_count = sum(counts)
    lane_block = settings.get("lane_block") if arguments.level == "top" else None
    chains, chain_misses = follow_chains(design, masters, scan, chain_count, lane_block)
    misses += chain_misses
    scan_ports = {pin["name"] for pin in signal_pins if re.fullmatch(r"scan_(in|out)\[\d+\]", pin["name"])}
    if len(scan_ports) != 2 * chain_count:
        misses.append(f"{len(scan_ports)} scan_in and scan_out ports, {2 * chain_count} expected")
    on_chains = [flop for flops_on, _ in chains.values() for flop in flops_on]
    if len(on_chains) != len(set(on_chains)):
        misses.append("a scan flop is on more than one chain")
    left_out = sorted({cell["name"] for cell in scan_flops} - set(on_chains))
    for name in left_out[:10]:
        misses.append(f"scan flop {name} is on no chain")
    if len(left_out) > 10:
        misses.append(f"{len(left_out) - 10} more scan flops are on no chain")
    for index, (members, segments) in sorted(chains.items()):
        if arguments.level == "top":
            wanted = [f"lane[{index // 2}].u_lane scan_out[{index % 2}]"] if index < 2 * level["lanes"] else []
            if segments != wanted:
                misses.append(f"chain {index} passes {', '.join(segments) or 'no lane segment'}, "
                              f"not {', '.join(wanted) or 'none'}")
        if members and first_stage.search(members[-1]):
            misses.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        for flop, after in zip(members, members[1:]):
            match = first_stage.search(flop)
            if match and not after.startswith(match.group(1) + ".q$"):
                misses.append(f"chain {index} goes from the synchronizer stage {flop} to {after}")
    if chains:
        lengths = [len(members) for members, _ in chains.values()]
        segments = sum(len(found) for _, found in chains.values())
        print(f"chains: {len(chains)} of {chain_count}, {min(lengths)} to {max(lengths)} flops of this level, "
              f"{len(on_chains)} flops in all, {segments} lane segments")
    return report(misses)


def report(misses):
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"FAIL: {len(misses)} misses" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        print("FAIL: the check did not run")
        sys.exit(1)
