#!/usr/bin/env python3
"""Edits that take a patched synthesis's changed register cones into a routed database.

Register inputs are compared by simulation over random values of the
registers, macros and ports that their cones start from, with the cells'
functions from Liberty. The comparison only chooses what to copy: the final
netlist is proved equal to the patched synthesis afterwards.
"""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

sys.setrecursionlimit(100000)

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}


class Library:
    """Output functions of the kit's combinational cells."""

    def __init__(self, paths):
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = None
        direction = None
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                self.functions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                self.sequential.add(cell)
                continue
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                self.functions[cell][pin] = match.group(1)

    def outputs(self, master):
        return self.functions.get(master, {})

    def is_leaf(self, master):
        return master.startswith("fake") or master in self.sequential or not self.functions.get(master)


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(path)

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def ports(self, kind, text):
        match = re.match(r"\s*" + kind + r"\s*(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
        bits = set()
        for name in (self.name(item) for item in match.group(4).split(",") if item.strip()):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits.update("%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
        return bits

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        statement = []
        for raw in body.split("\n"):
            if not raw.strip():
                continue
            statement.append(raw)
            if raw.strip().endswith(";"):
                self.statement(" ".join(statement))
                statement = []
        if statement:
            raise SystemExit("%s: statement without end: %s" % (path, " ".join(statement)[:200]))
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def statement(self, text):
        text = text.strip()
        head = text.split(None, 1)[0]
        if head in ("input", "output"):
            bits = self.ports(head, text.rstrip(";"))
            (self.inputs if head == "input" else self.outputs).update(bits)
            return
        if head in ("wire", "inout"):
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", text, re.S)
        if not match or head == "assign":
            raise SystemExit("unparsed statement: %s" % text[:200])
        master, cell = match.group(1), self.name(match.group(2))
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = [self.name(item) for item in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif self.name(net):
                connections[pin] = self.name(net)
        if not master.startswith("fake") and master not in self.library.functions:
            raise SystemExit("cell %s of %s is not in the Liberty read" % (master, cell))
        self.cells[cell] = (master, connections)

    def is_output(self, master, pin):
        if master.startswith("fake"):
            return pin.split("[")[0] in MACRO_OUTPUTS
        if master in self.library.sequential:
            return pin in ("Q", "QN", "GCLK")
        return pin in self.library.outputs(master)

    def leaf(self, cell):
        return self.library.is_leaf(self.cells[cell][0])

    def cone(self, nets):
        """Nets and gates of the fan-in of the given nets, up to leaves."""
        seen = set()
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                continue
            cell, _ = self.driver[net]
            if self.leaf(cell):
                continue
            gates.add(cell)
            master, pins = self.cells[cell]
            stack.extend(source for pin, source in pins.items() if not self.is_output(master, pin))
        return seen, gates


class Simulator:
    """Bit-parallel values of nets over random leaf values."""

    def __init__(self, netlist, patterns, seed):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        generator = random.Random(hashlib.sha256(("%s:%s" % (self.seed, key)).encode()).digest())
        return generator.getrandbits(self.patterns)

    def function(self, text):
        if text not in self.compiled:
            expression = text.replace("!", " ~").strip().replace("*", "&").replace("+", "|")
            self.compiled[text] = compile(expression, text, "eval")
        return self.compiled[text]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        if net in netlist.inputs:
            value = self.leaf("port:" + net)
        elif net not in netlist.driver:
            value = self.leaf("undriven:" + net)
        else:
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if netlist.leaf(cell):
                value = self.leaf("cell:%s:%s" % (cell, pin))
            else:
                text = netlist.library.outputs(master)[pin].strip()
                if text in ("0", "1"):
                    self.values[net] = self.mask if text == "1" else 0
                    return self.values[net]
                names = set(re.findall(r"[A-Za-z_]\w*", text))
                scope = {name: self.net(pins[name]) for name in names}
                value = eval(self.function(text), {}, scope) & self.mask
        self.values[net] = value
        return value


def read_locations(path):
    """Component places of a DEF, in database units."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--scope", nargs="+", required=True, help="instance paths of the modules that the patch changes")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--prefix", default="eco1_", help="name prefix of added cells and nets")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    library = Library(args.liberty)
    new = Netlist(args.synth, library)
    layout = Netlist(args.start, library)
    places = read_locations(args.def_file)

    def in_scope(cell):
        return any(cell.startswith(path + ".") for path in args.scope)

    new_registers = {cell for cell, (master, _) in new.cells.items() if new.leaf(cell)}
    missing = sorted(cell for cell in new_registers if cell not in layout.cells)
    if missing:
        raise SystemExit("registers or macros missing from the start database: %s" % missing[:10])
    if new.inputs != layout.inputs or new.outputs != layout.outputs:
        raise SystemExit("ports differ between the synthesis and the database")

    # the register inputs of the changed modules, in both netlists
    candidates = {}
    for cell in sorted(new_registers):
        if not in_scope(cell):
            continue
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin) or pin in CLOCK_PINS:
                continue
            start_net = layout.cells[cell][1].get(pin)
            if start_net is None:
                raise SystemExit("%s/%s is not connected in the start database" % (cell, pin))
            candidates["%s/%s" % (cell, pin)] = (net, start_net)
    if not candidates:
        raise SystemExit("no register in %s" % " ".join(args.scope))

    new_nets, _ = new.cone(net for net, _ in candidates.values())
    start_nets, start_gates = layout.cone(start for _, start in candidates.values())
    new_values = Simulator(new, args.patterns, "eco")
    start_values = Simulator(layout, args.patterns, "eco")
    changed = sorted(point for point, (net, start) in candidates.items()
                     if new_values.net(net) != start_values.net(start))
    if not changed:
        raise SystemExit("no register input of %s changed" % " ".join(args.scope))

    # nets of the old cones by value, the nearest driver first
    def driver_place(netlist, net):
        if net in netlist.driver:
            return places.get(netlist.driver[net][0])
        return None

    by_value = collections.defaultdict(list)
    for net in start_nets:
        value = start_values.net(net)
        if value in (0, start_values.mask):
            continue
        by_value[value].append(net)

    # A gate's own output comes first, then a port's input buffer, then
    # other buffers, nearest first. A port's own net is never taken, so that
    # the pin keeps its load.
    def rank(net, target):
        place = driver_place(layout, net)
        distance = 0 if place is None or target is None else abs(place[0] - target[0]) + abs(place[1] - target[1])
        if net not in layout.driver:
            return (3, distance, net)
        cell, _ = layout.driver[net]
        master, pins = layout.cells[cell]
        if layout.leaf(cell) or len(layout.library.outputs(master)) != 1 \
                or next(iter(layout.library.outputs(master).values())).strip() != "A":
            return (0, distance, net)
        if pins.get("A") in layout.inputs:
            return (1, distance, net)
        return (2, distance, net)

    for value, options in by_value.items():
        by_value[value] = [net for net in options if net not in layout.inputs] or options
        if all(net in layout.inputs for net in by_value[value]):
            raise SystemExit("port %s has no input buffer in the start database" % by_value[value][0])

    # new cones
    added_cells = {}
    added_nets = {}
    reused = set()
    connections = []

    def take(net, target):
        value = new_values.net(net)
        if value in by_value:
            options = by_value[value]
            chosen = min(options, key=lambda option: rank(option, target))
            reused.add(chosen)
            return chosen
        if net in added_nets:
            return added_nets[net]
        if net in new.inputs or net not in new.driver:
            raise SystemExit("net %s of the new cone has no counterpart in the database" % net)
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if new.leaf(cell):
            raise SystemExit("register output %s has no counterpart in the database" % net)
        name = "%sn%d" % (args.prefix, len(added_nets))
        added_nets[net] = name
        if cell not in added_cells:
            added_cells[cell] = ("%s%s" % (args.prefix, re.sub(r"[^A-Za-z0-9]+", "_", cell).strip("_")), master)
            for input_pin, source in sorted(pins.items()):
                if not new.is_output(master, input_pin):
                    connections.append((added_cells[cell][0], input_pin, take(source, target)))
        connections.append((added_cells[cell][0], pin, name))
        return name

    moved = []
    for point in changed:
        cell, pin = point.rsplit("/", 1)
        net, start = candidates[point]
        moved.append((cell, pin, take(net, places.get(cell)), start))

    # cells of the database left without loads
    load_count = collections.Counter()
    for net, loads in layout.loads.items():
        load_count[net] = len(loads)
    for net in layout.outputs:
        load_count[net] += 1
    for _, _, source in connections:
        load_count[source] += 1
    pending = []
    for cell, pin, _, start in moved:
        load_count[start] -= 1
        pending.append(start)
    swept = []
    swept_set = set()
    while pending:
        net = pending.pop()
        if load_count[net] > 0 or net not in layout.driver:
            continue
        cell, _ = layout.driver[net]
        master, pins = layout.cells[cell]
        if layout.leaf(cell) or cell in swept_set:
            continue
        if any(load_count[source] > 0 for pin, source in pins.items() if layout.is_output(master, pin)):
            continue
        swept.append(cell)
        swept_set.add(cell)
        for pin, source in pins.items():
            if not layout.is_output(master, pin):
                load_count[source] -= 1
                pending.append(source)
    dead_nets = sorted({source for cell in swept for pin, source in layout.cells[cell][1].items()
                        if layout.is_output(layout.cells[cell][0], pin)})
    swept_inputs = {source for cell in swept for pin, source in layout.cells[cell][1].items()
                    if not layout.is_output(layout.cells[cell][0], pin)}
    touched = sorted((set(reused) | set(added_nets.values()) | {m[3] for m in moved} | swept_inputs)
                     - set(dead_nets))

    def tcl(word):
        return "{%s}" % word

    with open(args.edits, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py from %s and %s\n" % (args.synth, args.start))
        handle.write("set eco_changed {\n%s}\n" % "".join("    %s\n" % tcl(point) for point in changed))
        handle.write("set eco_cells {\n%s}\n" % "".join("    {%s %s}\n" % (tcl(name), master)
                                                       for name, master in sorted(added_cells.values())))
        handle.write("set eco_nets {\n%s}\n" % "".join("    %s\n" % tcl(name) for name in sorted(added_nets.values())))
        handle.write("set eco_connections {\n%s}\n" % "".join("    {%s %s %s}\n" % (tcl(cell), pin, tcl(net))
                                                             for cell, pin, net in connections))
        handle.write("set eco_endpoints {\n%s}\n" % "".join("    {%s %s %s}\n" % (tcl(cell), pin, tcl(net))
                                                           for cell, pin, net, _ in moved))
        handle.write("set eco_swept {\n%s}\n" % "".join("    %s\n" % tcl(cell) for cell in swept))
        handle.write("set eco_dead_nets {\n%s}\n" % "".join("    %s\n" % tcl(net) for net in dead_nets))
        handle.write("set eco_touched_nets {\n%s}\n" % "".join("    %s\n" % tcl(net) for net in touched))

    masters = collections.Counter(master for _, master in added_cells.values())
    with open(args.report, "w") as handle:
        handle.write("patterns %d\n" % args.patterns)
        handle.write("register_inputs_compared %d\n" % len(candidates))
        handle.write("changed_register_inputs %d\n" % len(changed))
        for point in changed:
            handle.write("  %s\n" % point)
        handle.write("cells_added %d\n" % len(added_cells))
        for master, count in sorted(masters.items()):
            handle.write("  %s %d\n" % (master, count))
        handle.write("nets_added %d\n" % len(added_nets))
        handle.write("nets_reused %d\n" % len(reused))
        for net in sorted(reused):
            handle.write("  %s\n" % net)
        handle.write("cells_removed %d\n" % len(swept))
        for cell in swept:
            handle.write("  %s %s\n" % (cell, layout.cells[cell][0]))
        handle.write("nets_removed %d\n" % len(dead_nets))
        handle.write("nets_touched %d\n" % len(touched))
    print("eco cones: %d of %d register inputs changed, %d cells added, %d nets reused, %d cells swept"
          % (len(changed), len(candidates), len(added_cells), len(reused), len(swept)))


if __name__ == "__main__":
    main()
