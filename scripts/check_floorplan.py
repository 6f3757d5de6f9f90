#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

from pin_table import order, read_table


def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
            if not match:
                raise ValueError(f"{path}:{number}: not a plain setting: {line}")
            words = tcl_words(match.group(2))
            if len(words) != 1:
                raise ValueError(f"{path}:{number}: expected one value: {line}")
            settings[match.group(1)] = words[0]
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, rect.split()))
                         for rect in re.findall(r"RECT ([\d.\s-]+);", pin.group(2))]
                pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", rects)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|REGIONS|GROUPS|NETS)\b(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


# a pin shape in database units, turned by the pin's orientation and moved to its place
PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def pin_box(box, orient, x, y):
    a, b, c, d = PIN_TURNS[orient]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x) / units))
    parts = sections(text)

    components = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        special = "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry)
        shapes = []
        if place:
            for shape in re.finditer(r"\+ LAYER (\S+)[^(;]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                shapes.append((shape.group(1), pin_box(tuple(map(int, shape.groups()[1:])), place.group(3),
                                                      int(place.group(1)), int(place.group(2)))))
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "shapes": shapes,
            "supply": bool(special),
        })

    regions = {}
    for entry in parts.get("REGIONS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            regions[match.group(1)] = [tuple(int(value) / units for value in box) for box in boxes]

    groups = {}
    for entry in parts.get("GROUPS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            region = re.search(r"\+ REGION (\S+)", match.group(2))
            members = re.sub(r"\+.*", "", match.group(2), flags=re.S).split()
            groups[match.group(1)] = (region.group(1) if region else None, members)
    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = [(owner.replace("\\", ""), pin)
                                    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return {"die": die, "units": units, "rows": rows, "components": components, "pins": pins,
            "regions": regions, "groups": groups, "nets": nets}


def follow_chains(design, masters, settings):
    """Each chain from its scan_in port, flop by flop through SI and QN, to its scan_out port."""
    kinds = {component["name"]: component["master"] for component in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
    scan = re.compile(settings["scan_flop_master"].replace("%s", r"\w+") + "$")
    repeater = re.compile(r"(CK)?(BUF|HB|INV)\w*_ASAP7")

    def reached(net, seen=0):
        # scan inputs and ports that a net reaches through buffers
        found = []
        for owner, pin in design["nets"].get(net, []):
            master = kinds.get(owner, "")
            if owner == "PIN":
                found.append(("PIN", pin))
            elif scan.match(master) and pin == "SI":
                found.append((owner, "SI"))
            elif repeater.match(master) and pin == "A" and seen < 8:
                found += reached(net_of.get((owner, "Y")), seen + 1)
        return found

    chains, misses = {}, []
    for port in sorted((pin for pin in design["pins"] if pin["name"].startswith("scan_in[")),
                       key=lambda pin: int(re.search(r"\d+", pin["name"]).group())):
        index = re.search(r"\d+", port["name"]).group()
        chain, net = [], net_of.get(("PIN", port["name"]))
        while True:
            steps = [step for step in reached(net) if step != ("PIN", port["name"])]
            flops = [owner for owner, pin in steps if pin == "SI"]
            ports = [pin for owner, pin in steps if owner == "PIN" and pin == f"scan_out[{index}]"]
            if len(flops) > 1:
                misses.append(f"chain {index} forks after {len(chain)} flops")
                break
            if flops:
                if flops[0] in chain or len(chain) > len(kinds):
                    misses.append(f"chain {index} loops at {flops[0]}")
                    break
                chain.append(flops[0])
                net = net_of.get((flops[0], "QN"))
                continue
            if not ports:
                misses.append(f"chain {index} ends after {len(chain)} flops without reaching scan_out[{index}]")
            break
        chains[index] = chain
    return chains, misses


# pin side of a macro after its orientation, from the side its pins take in the LEF
TURNS = {"N": {}, "FS": {},
         "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west"},
         "W": {"west": "south", "east": "north", "south": "east", "north": "west"},
         "E": {"west": "north", "east": "south", "south": "west", "north": "east"},
         "FW": {"west": "north", "east": "south", "south": "east", "north": "west"},
         "FE": {"west": "south", "east": "north", "south": "west", "north": "east"}}


def lef_pin_side(master):
    sides = set()
    for use, rects in master["pins"].values():
        if use != "SIGNAL":
            continue
        for x0, y0, x1, y1 in rects:
            if x0 <= 0.0:
                sides.add("west")
            elif x1 >= master["width"]:
                sides.add("east")
            elif y0 <= 0.0:
                sides.add("south")
            elif y1 >= master["height"]:
                sides.add("north")
            else:
                sides.add("inside")
    return sides


def size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; a later file overrides an earlier one")
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    misses = []
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"check_floorplan: no LEF files in {arguments.lef_dir}")
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    if not design["rows"]:
        sys.exit("check_floorplan: the DEF has no rows")

    # core from the rows
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[4] for row in design["rows"]),
            max(row[1] + row[3] * float(settings["row_height"]) for row in design["rows"])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # every component placed, with a known master
    macros, cells = [], []
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            misses.append(f"component {component['name']} has master {component['master']}, which no LEF defines")
            continue
        if component["status"] == "UNPLACED":
            misses.append(f"component {component['name']} is not placed")
            continue
        width, height = size(master, component["orient"])
        component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        component["area"] = master["width"] * master["height"]
        (macros if master["class"].startswith("BLOCK") else cells).append(component)

    # utilization: cells, taps and macros over the core
    used = sum(component["area"] for component in macros + cells
               if not masters[component["master"]]["class"].startswith(("CORE SPACER", "CORE ANTENNA")))
    utilization = used / core_area
    start = float(settings["utilization"])
    limit = float(settings["place_utilization_limit"])
    print(f"utilization {100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
          f"(start {100 * start:.0f}%, limit {100 * limit:.0f}%)")
    if utilization > limit:
        misses.append(f"utilization {100 * utilization:.1f}% is over the limit of {100 * limit:.0f}%")
    if utilization < start - 0.01:
        misses.append(f"utilization {100 * utilization:.1f}% is under the starting {100 * start:.0f}%: "
                      "the outline was not sized from this netlist")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - float(settings["aspect_ratio"])) > 0.05:
        misses.append(f"core aspect {aspect:.2f} is not the planned {float(settings['aspect_ratio']):.2f}")

    # macros inside the core, and no cell in a keep-out
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    lane_macro, pool_macro = settings["lane_macro"], settings["pool_macro"]
    keepouts = []
    for macro in macros:
        box = macro["box"]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            misses.append(f"macro {macro['name']} lies outside the core")
        for other in macros:
            if other is not macro and overlap(box, other["box"]):
                misses.append(f"macros {macro['name']} and {other['name']} overlap")
        keepouts.append((macro["name"], (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001,
                                         box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)))
    intruders = 0
    for cell in cells:
        for name, keepout in keepouts:
            if overlap(cell["box"], keepout):
                intruders += 1
                if intruders <= 10:
                    misses.append(f"cell {cell['name']} lies in the keep-out of {name}")
    if intruders > 10:
        misses.append(f"{intruders - 10} more cells lie in macro keep-outs")
    counts = {lane_macro: 0, pool_macro: 0}
    for macro in macros:
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
    print(f"macros: {counts.get(lane_macro)} {lane_macro}, {counts.get(pool_macro)} {pool_macro}")
    if counts.get("fakeram_256x64"):
        misses.append("the withdrawn fakeram_256x64 is in the layout")

    # macro orientation: signal pins face the lane's own logic column, and the
    # pool macros face the side that the settings name or the middle of the pool
    lane_pattern = re.compile(settings["lane_pattern"])
    pool_boxes = [macro["box"] for macro in macros if macro["master"] == pool_macro]
    pool_middle = (min(box[0] for box in pool_boxes) + max(box[2] for box in pool_boxes)) / 2 if pool_boxes else 0.0
    pairs = {}
    for macro in macros:
        master = masters[macro["master"]]
        sides = {TURNS[macro["orient"]].get(side, side) for side in lef_pin_side(master)}
        if len(sides) != 1:
            misses.append(f"macro {macro['name']} has signal pins on {sorted(sides)}")
            continue
        side = sides.pop()
        if macro["master"] == pool_macro:
            wanted = settings["pool_pin_side"]
            if wanted == "inward":
                # two columns face each other, a single column faces east
                middle = (macro["box"][0] + macro["box"][2]) / 2
                wanted = "east" if middle < pool_middle + 1e-6 else "west"
            if side != wanted:
                misses.append(f"pool macro {macro['name']} faces {side}, not {wanted}")
            continue
        match = lane_pattern.search(macro["name"])
        if match:
            pairs.setdefault(match.group(1), []).append(macro["box"])
        region = design["regions"].get(f"lane_{match.group(1)}") if match else None
        if not region:
            misses.append(f"lane macro {macro['name']} has no lane region")
            continue
        box = macro["box"]
        middle_y = (box[1] + box[3]) / 2
        column = [b for b in region if b[1] <= middle_y <= b[3]]
        if not column:
            misses.append(f"lane macro {macro['name']} has no logic column beside it")
            continue
        column = column[0]
        facing = "east" if column[0] >= box[2] - 1e-6 else "west" if column[2] <= box[0] + 1e-6 else "over"
        if side != facing:
            misses.append(f"lane macro {macro['name']} faces {side}, its logic column lies {facing}")

    # each lane pair stacked in one column, flush with the north or south core edge
    for lane, boxes in sorted(pairs.items()):
        if len(boxes) != 2:
            misses.append(f"lane {lane} has {len(boxes)} macros")
            continue
        lower, upper = sorted(boxes, key=lambda box: box[1])
        if abs(lower[0] - upper[0]) > 1e-6 or upper[1] < lower[3] - 1e-6 or upper[1] - lower[3] > halo_y:
            misses.append(f"the macros of lane {lane} are not stacked north-south")
        elif abs(upper[3] - core[3]) > 1e-3 and abs(lower[1] - core[1]) > 1e-3:
            misses.append(f"the pair of lane {lane} is flush with neither the north nor the south core edge")

    # pins on the edge that their prefix names
    die = design["die"]
    width = die[2] - die[0]
    south = [float(share) for share in tcl_words(settings["south_middle"])]
    edges = {
        "pins_west": ("west", 0.0, 1.0),
        "pins_east": ("east", 0.0, 1.0),
        "pins_north_west": ("north", 0.0, 0.5),
        "pins_south_west": ("south", 0.0, south[0]),
        "pins_south_middle": ("south", south[0], south[1]),
    }
    signal_pins = [pin for pin in design["pins"] if not pin["supply"]]
    placed_pins = 0
    for pin in signal_pins:
        wanted = [key for key in edges if any(fnmatch.fnmatchcase(pin["name"], pattern)
                                                for pattern in tcl_words(settings[key]))]
        if not wanted:
            misses.append(f"pin {pin['name']} has no edge in the settings")
            continue
        if pin["x"] is None:
            misses.append(f"pin {pin['name']} is not placed")
            continue
        edge, begin, end = edges[wanted[0]]
        x, y = pin["x"], pin["y"]
        found = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                 "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
        if found != edge:
            misses.append(f"pin {pin['name']} is on the {found} edge, not {edge}")
        elif edge in ("north", "south") and not begin * width - 0.5 <= x - die[0] <= end * width + 0.5:
            misses.append(f"pin {pin['name']} at x {x:.2f} is outside {begin:.2f} to {end:.2f} of the {edge} edge")
        else:
            placed_pins += 1
    print(f"pins: {placed_pins} of {len(signal_pins)} signal pins on their edges")

    # every pin on the layer and at the shape that the pin table holds, to one database unit
    table = {}
    if "pin_table" not in settings:
        misses.append("the settings name no pin table")
    else:
        try:
            table = read_table(settings["pin_table"])
        except (OSError, ValueError) as error:
            misses.append(f"pin table {settings['pin_table']} cannot be read: {error}")
    if table:
        units = design["units"]
        off, matched = [], 0
        for pin in signal_pins:
            if pin["name"] not in table:
                off.append(f"pin {pin['name']} is not in the pin table")
                continue
            layer, _, box = table[pin["name"]]
            wanted = tuple(round(value * units) for value in box)
            if len(pin["shapes"]) != 1:
                off.append(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the pin table one")
                continue
            found_layer, found = pin["shapes"][0]
            if found_layer != layer:
                off.append(f"pin {pin['name']} is on {found_layer}, the pin table has {layer}")
            elif max(abs(a - b) for a, b in zip(found, wanted)) > 1:
                off.append(f"pin {pin['name']} at {' '.join(f'{v / units:.3f}' for v in found)} is off "
                           f"its table position {' '.join(f'{v:.3f}' for v in box)}")
            else:
                matched += 1
        absent = sorted(set(table) - {pin["name"] for pin in signal_pins}, key=order)
        for name in absent[:10]:
            off.append(f"port {name} of the pin table has no pin in the layout")
        if len(absent) > 10:
            off.append(f"{len(absent) - 10} more ports of the pin table have no pin in the layout")
        misses += off[:20]
        if len(off) > 20:
            misses.append(f"{len(off) - 20} more pin table misses")
        print(f"pin table: {matched} of {len(signal_pins)} signal pins as {settings['pin_table']} "
              f"has them, {len(absent)} of its {len(table)} ports missing")

    # scan flops in, plain flops out
    scan = [cell for cell in cells if re.match(settings["scan_flop_master"].replace("%s", r"\w+") + "$", cell["master"])]
    plain = [cell for cell in cells if re.match(settings["scan_flop_pattern"] + "$", cell["master"])]
    print(f"scan flops: {len(scan)}, plain flops left: {len(plain)}")
    if not scan:
        misses.append("no scan flop in the layout")
    for cell in plain[:10]:
        misses.append(f"flop {cell['name']} ({cell['master']}) was not swapped for a scan flop")
    if len(plain) > 10:
        misses.append(f"{len(plain) - 10} more plain flops")

    # chains: every scan flop on one chain, none ending on a synchronizer's first stage
    chains, chain_misses = follow_chains(design, masters, settings)
    misses += chain_misses
    wanted = sum(int(count) for count in tcl_words(settings["scan_chain_counts"]))
    if len(chains) != wanted:
        misses.append(f"{len(chains)} chains start at scan_in ports, the settings ask for {wanted}")
    on_chains = [flop for chain in chains.values() for flop in chain]
    if len(on_chains) != len(set(on_chains)):
        misses.append("a scan flop is on more than one chain")
    left_out = {cell["name"] for cell in scan} - set(on_chains)
    for name in sorted(left_out)[:10]:
        misses.append(f"scan flop {name} is on no chain")
    if len(left_out) > 10:
        misses.append(f"{len(left_out) - 10} more scan flops are on no chain")
    first_stage = re.compile(settings["sync_first_stage"])
    for index, chain in chains.items():
        if chain and first_stage.search(chain[-1]):
            misses.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        for flop, after in zip(chain, chain[1:]):
            match = first_stage.search(flop)
            if match and not after.startswith(match.group(1) + ".q$"):
                misses.append(f"chain {index} goes from the synchronizer stage {flop} to {after}")
    if chains:
        lengths = [len(chain) for chain in chains.values()]
        print(f"chains: {len(chains)}, {min(lengths)} to {max(lengths)} flops, {len(on_chains)} flops in all")

    # routing layers: signals and clocks on M7 at most, supply pins on the top straps
    top_layer = int(settings["top_signal_layer"].lstrip("M"))
    for key in ("signal_layers", "clock_layers"):
        high = int(settings[key].split("-")[-1].lstrip("M"))
        if high > top_layer:
            misses.append(f"{key} {settings[key]} reaches above M{top_layer}")
    for pin in signal_pins:
        if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > top_layer:
            misses.append(f"pin {pin['name']} is on {pin['layer']}, above M{top_layer}")
    print(f"layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
          f"supply pins {settings['supply_pin_layer']}")

    # density of each lane region, for the record
    for name, (region, members) in sorted(design["groups"].items()):
        boxes = design["regions"].get(region, [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        inside = sum(cell["area"] for cell in cells
                     if any(box[0] <= cell["x"] < box[2] and box[1] <= cell["y"] < box[3] for box in boxes))
        if area:
            print(f"region {name}: {100 * inside / area:.0f}% of {area:.0f} um2")

    for miss in misses:
        print(f"FLOORPLAN MISS: {miss}")
    if misses:
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
