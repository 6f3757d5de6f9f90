"""Readers shared by the project's own checks: netlists, Liberty, LEF and DEF."""

import glob
import gzip
import os
import re
import subprocess
import sys


# verdicts

def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return 0 if passed else 1


def require(name, paths):
    missing = [path for path in paths if not path or not os.path.isfile(path)]
    if missing:
        sys.exit(report(name, False, "missing input " + ", ".join(path or "(none given)" for path in missing)))


def expand(patterns):
    found = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        found.extend(matches if matches else [pattern])
    return found


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.enables = set()
        self.kind = "combinational"
        self.next_state = ""
        self.latch_data = ""
        self.state = ()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def direction(self, pin):
        return self.pins.get(pin.split("[")[0])

    def data_pins(self):
        text = self.next_state if self.kind == "flop" else self.latch_data
        return {pin for pin in re.findall(r"[A-Za-z_]\w*", text) if pin in self.pins}


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch|memory|test_cell)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\b(direction|function|next_state|clocked_on|data_in|enable|clock|clock_gating_integrated_cell|clock_gate_enable_pin)"
    r"\s*:\s*\"?([^\";]*?)\"?\s*;"
    r"|(\{)|(\})")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value, opened, closed = match.groups()
            if group:
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell and group in ("ff", "latch") and len(stack) == 3:
                    if cell.kind != "clock_gate":
                        cell.kind = "flop" if group == "ff" else "latch"
                    cell.state = tuple(part.strip() for part in name.split(","))
                elif cell and group == "memory" and len(stack) == 3:
                    cell.kind = "macro"
            elif opened:
                stack.append(("", ""))
            elif closed:
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
            elif cell and len(stack) >= 3 and stack[2][0] == "test_cell":
                continue
            elif cell and attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                cell.kind = "clock_gate"
            elif cell and len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clocks.add(pin)
                elif attribute == "clock_gate_enable_pin" and value == "true":
                    cell.enables.add(pin)
            elif cell and len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                if attribute == "next_state":
                    cell.next_state = value
                elif attribute == "data_in":
                    cell.latch_data = value
    return cells


def liberty_value(expression, values):
    """Evaluates a Liberty function for pin values given as 0 or 1."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = 1 - result
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result &= primary()
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result ^= both()
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result |= exclusive()
        return result

    return either()


def single_input_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if cell.kind != "combinational" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    pin = cell.inputs()[0]
    function = cell.functions.get(cell.outputs()[0], "")
    try:
        low, high = (liberty_value(function, {pin: value}) for value in (0, 1))
    except (KeyError, IndexError):
        return None
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)", re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class Token(str):
    """An identifier, where plain strings are numbers and punctuation."""


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base:
        bits = "".join(char * base if char in "xz?" else format(int(char, 16), f"0{base}b") for char in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.replace("?", "z")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return ["'" + bit for bit in bits]


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.port_bits = {}
        self.vectors = {}
        self.instances = {}
        self.blocks = {}
        self.alias = {}

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def bits(self, name):
        if name in self.vectors:
            first, last = self.vectors[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


def statements(text):
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, based, number, other = match.groups()
        if escaped is not None:
            statement.append(Token(escaped))
        elif word is not None:
            if word == "endmodule":
                if statement:
                    yield statement
                yield [Token(word)]
                statement = []
            else:
                statement.append(Token(word))
        elif based is not None:
            statement.append(based)
        elif number is not None:
            statement.append(number)
        elif other is not None:
            if other == ";":
                yield statement
                statement = []
            else:
                statement.append(other)
    if statement:
        yield statement


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        parts = tokens[position + 1:close]
        colon = parts.index(":")
        return (int("".join(parts[:colon])), int("".join(parts[colon + 1:]))), close + 1
    return None, position


class Expression:
    def __init__(self, netlist, tokens):
        self.netlist = netlist
        self.tokens = tokens
        self.position = 0

    def parse(self):
        if self.position >= len(self.tokens) or self.tokens[self.position] in (")", ","):
            return []
        token = self.tokens[self.position]
        self.position += 1
        if token == "{":
            if not isinstance(self.tokens[self.position], Token) and self.tokens[self.position + 1] == "{":
                count = int(self.tokens[self.position])
                self.position += 2
                inner = self.items("}")
                self.position += 2
                return inner * count
            bits = self.items("}")
            self.position += 1
            return bits
        if isinstance(token, Token):
            if self.position < len(self.tokens) and self.tokens[self.position] == "[":
                close = self.tokens.index("]", self.position)
                parts = self.tokens[self.position + 1:close]
                self.position = close + 1
                if ":" in parts:
                    colon = parts.index(":")
                    first, last = int("".join(parts[:colon])), int("".join(parts[colon + 1:]))
                    step = -1 if first > last else 1
                    return [f"{token}[{index}]" for index in range(first, last + step, step)]
                return [f"{token}[{''.join(parts)}]"]
            return self.netlist.bits(token)
        if "'" in token:
            return constant_bits(token)
        return constant_bits(f"32'd{token}")

    def items(self, closing):
        bits = []
        while self.tokens[self.position] != closing:
            bits.extend(self.parse())
            if self.tokens[self.position] == ",":
                self.position += 1
        return bits


def read_netlist(path, top=None, blocks=None):
    modules = {}
    current = None
    for statement in statements(read_text(path)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            current = {"name": statement[1], "header": statement, "body": []}
            modules[statement[1]] = current
        elif head == "endmodule":
            current = None
        elif current is not None:
            current["body"].append(statement)
    if not modules:
        raise ValueError(f"{path}: no module")
    instantiated = {statement[0] for module in modules.values() for statement in module["body"]
                    if statement[0] not in KEYWORDS}
    if top is None:
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ValueError(f"{path}: name the top module among {', '.join(sorted(tops))}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    module = modules[top]
    netlist = Netlist()
    netlist.name = top

    # declarations
    declarations = []
    header = module["header"]
    if any(token in ("input", "output", "inout") for token in header):
        inside = header[header.index("(") + 1:len(header) - 1 - header[::-1].index(")")]
        group = []
        for token in inside:
            if token in ("input", "output", "inout") and group:
                declarations.append(group)
                group = []
            group.append(token)
        if group:
            declarations.append(group)
    for statement in module["body"]:
        if statement[0] in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            declarations.append(statement)
    for statement in declarations:
        kind = statement[0]
        position = 1
        while position < len(statement) and statement[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        bounds, position = parse_range(statement, position)
        for name in statement[position:]:
            if not isinstance(name, Token) or name in KEYWORDS:
                continue
            if bounds:
                netlist.vectors[name] = bounds
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = kind
            if kind in ("supply0", "supply1"):
                netlist.alias[name] = "'" + kind[-1]

    for name, direction in netlist.ports.items():
        for bit in netlist.bits(name):
            netlist.port_bits[bit] = direction

    # assignments and instances
    for statement in module["body"]:
        head = statement[0]
        if head in KEYWORDS and head != "assign":
            continue
        if head == "assign":
            parts, depth, part = [], 0, []
            for token in statement[1:] + [","]:
                depth += token in ("{", "(") and 1 or 0
                depth -= token in ("}", ")") and 1 or 0
                if token == "," and depth == 0:
                    parts.append(part)
                    part = []
                else:
                    part.append(token)
            for part in parts:
                equals = part.index("=")
                left = Expression(netlist, part[:equals]).parse()
                right = Expression(netlist, part[equals + 1:]).parse()
                if len(right) < len(left):
                    right = ["'0"] * (len(left) - len(right)) + right
                for target, source in zip(left, right[len(right) - len(left):]):
                    source = netlist.net(source)
                    if netlist.net(target) != source:
                        netlist.alias[netlist.net(target)] = source
            continue
        if head in modules and head not in (blocks or {}):
            raise ValueError(f"{path}: instance of module {head} inside {top}, whose netlist was not given as a block")
        position = 1
        if statement[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += statement[position] == "("
                depth -= statement[position] == ")"
                position += 1
                if depth == 0:
                    break
        name = statement[position]
        position += 1
        if statement[position] != "(":
            raise ValueError(f"{path}: cannot read the statement beginning {' '.join(statement[:6])}")
        connections = {}
        body = statement[position + 1:-1]
        expression = Expression(netlist, body)
        while expression.position < len(body):
            if body[expression.position] == ",":
                expression.position += 1
                continue
            if body[expression.position] != ".":
                raise ValueError(f"{path}: instance {name} connects by order, which is not read")
            pin = body[expression.position + 1]
            expression.position += 3
            bits = expression.parse()
            expression.position += 1
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        if blocks and head in blocks:
            flatten(netlist, name, blocks[head], connections)
        else:
            netlist.instances[name] = (head, connections)
    return netlist


def flatten(netlist, instance, block, connections):
    """Puts the cells of a block instance into the netlist, named by the instance path and a slash."""
    netlist.blocks[instance] = (block.name, connections)

    def outer(bit):
        net = block.net(bit)
        if net.startswith("'"):
            return net
        if net in block.port_bits:
            return connections.get(net, f"{instance}/{net}")
        return f"{instance}/{net}"

    # ports that the block ties off or joins to other nets inside
    for bit in block.port_bits:
        if block.net(bit) == bit or bit not in connections:
            continue
        here, there = netlist.net(connections[bit]), netlist.net(outer(bit))
        if here == there:
            continue
        if here.startswith("'"):
            here, there = there, here
        if not here.startswith("'"):
            netlist.alias[here] = there

    for name, (master, pins) in block.instances.items():
        netlist.instances[f"{instance}/{name}"] = (master, {pin: outer(bit) for pin, bit in pins.items()})
    for name, (module, pins) in block.blocks.items():
        netlist.blocks[f"{instance}/{name}"] = (module, {pin: outer(bit) for pin, bit in pins.items()})


def read_design(path, block_paths=(), top=None):
    """A top netlist with the netlists of its hardened blocks read in place."""
    blocks = {}
    for block_path in block_paths:
        block = read_netlist(block_path, blocks=blocks)
        blocks[block.name] = block
    return read_netlist(path, top, blocks)


class Graph:
    """Drivers and loads of every net, with pin directions from Liberty."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.unknown = set()
        self.pins = {}
        for bit, direction in netlist.port_bits.items():
            net = netlist.net(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # taps and fill connect to nothing and have no timing view
                if connections:
                    self.unknown.add(master)
                continue
            pins = {}
            for pin, bit in connections.items():
                net = netlist.net(bit)
                pins[pin] = net
                direction = cell.direction(pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.pins[instance].get(pin)


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               " ".join(part for part in kind.groups() if part) if kind else "CORE")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        rows.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                     int(match.group(4) or 1), int(match.group(5) or 1),
                     int(match.group(6) or 0) / scale, int(match.group(7) or 0) / scale))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        components.append((name.replace("\\", ""), master, place.group(1) if place else "UNPLACED",
                           int(place.group(2)) / scale if place else None,
                           int(place.group(3)) / scale if place else None,
                           place.group(4) if place else None))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS declares {section.group(1)} entries, {len(components)} were read")
    return {"rows": rows, "components": components}


# timing views

CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
LIBRARY_FLAVOUR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def netlist_flavours(paths):
    """Threshold flavours of the kit's cells that the netlists use."""
    found = set()
    for path in paths:
        found.update(CELL_FLAVOUR.findall(read_text(path)))
    return sorted(found)


def kit_liberty(platform, corner, flavours, macros):
    """The kit's Liberty of one corner for the flavours used, then the macros' views, which are in ns."""
    files = []
    for flavour in flavours:
        pattern = os.path.join(platform, "lib", f"asap7sc7p5t_*_{LIBRARY_FLAVOUR[flavour]}_{corner}_*")
        files.extend(sorted(glob.glob(pattern)))
    return files + [os.path.join(platform, "lib", f"{macro}.lib") for macro in macros]


def session_files(spef, blocks, corner):
    """Pairs of instance path and parasitics for a timing session, '.' for the top."""
    pairs = []
    if spef:
        pairs += [".", spef.replace("{corner}", corner.lower())]
    for entry in blocks:
        instance, _, path = entry.partition("=")
        if path:
            pairs += [instance, path.replace("{corner}", corner.lower())]
    return pairs


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


# simulation inputs

def kit_cell_models(kit_folder, out_folder, flavours=("L", "SL")):
    """The kit's cell models, and copies renamed for the other threshold flavours.

    The kit ships models for RVT cells only. The other flavours have the same
    functions, so their copies differ only in the module names.
    """
    sources = sorted(glob.glob(os.path.join(kit_folder, "asap7sc7p5t_*_RVT_*.v")))
    physical = os.path.join(kit_folder, "empty.v")
    if not sources or not os.path.isfile(physical):
        raise FileNotFoundError(f"no cell models in {kit_folder}")
    os.makedirs(out_folder, exist_ok=True)
    files = list(sources) + [physical]
    for flavour in flavours:
        for source in sources + [physical]:
            target = os.path.join(out_folder, f"{flavour}_{os.path.basename(source)}")
            with open(source) as file:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", file.read())
            with open(target, "w") as file:
                file.write(text)
            files.append(target)
    return files


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode
