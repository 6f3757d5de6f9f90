#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^(){}\s]+)\s*\)")
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# gate kinds paired with a kind of another function and the same pins, longest first
OPPOSITES = {"NAND": "NOR", "NOR": "NAND", "XNOR": "XOR", "XOR": "XNOR", "AOI": "OAI", "OAI": "AOI",
             "AND": "OR", "AO": "OA", "OA": "AO", "OR": "AND"}


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def remove_ports(text, ports):
    # an output port that is taken off stays behind as a wire that nothing reads
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    for port in ports:
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"the netlist has no port {port}")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^ output (\[[^\]]*\] )?" + re.escape(port) + r";$", re.M)
        text, count = declaration.subn(lambda found: f" wire {found.group(1) or ''}{port};", text)
        if count != 1:
            sys.exit(f"the netlist declares the output {port} {count} times")
    return text


def library_pins(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            parts = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library.read(), flags=re.M)
        for name, body in zip(parts[1::2], parts[2::2]):
            cells[name] = set(re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, flags=re.M))
    return cells


def opposite(cell, library):
    for kind in sorted(OPPOSITES, key=len, reverse=True):
        rest = cell[len(kind):]
        if cell.startswith(kind) and rest[:1].isdigit():
            other = OPPOSITES[kind] + rest
            if cell in library and library.get(other) == library[cell]:
                return other
    return None


def swap_gate(text, register_pattern, library):
    cells = {}
    drivers = {}
    registers = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (match, cell, connections)
        for pin in OUTPUT_PINS & connections.keys():
            drivers[connections[pin]] = name
        if REGISTER.match(cell) and re.search(register_pattern, name):
            registers.append(name)

    # the gate that loads the register's data input, past hold and repair buffers
    for register in registers:
        net = cells[register][2].get("D")
        name = drivers.get(net)
        while name is not None and BUFFER.match(cells[name][1]):
            name = drivers.get(cells[name][2].get("A"))
        if name is None:
            continue
        match, cell, _ = cells[name]
        other = opposite(cell, library)
        if other is None:
            continue
        start = match.start(1)
        text = text[:start] + other + text[start + len(cell):]
        return text, f"{name} {cell} -> {other}, on the data input of {register}"
    sys.exit(f"no register matching {register_pattern} has a gate with an opposite on its data input")


def netlist(arguments):
    with open(arguments.input) as source:
        text = source.read()
    text = remove_ports(text, arguments.remove_port)
    if arguments.swap_register:
        text, change = swap_gate(text, arguments.swap_register, library_pins(arguments.liberty))
        print(f"changed {change}")
    with open(arguments.output, "w") as target:
        target.write(text)


def job(arguments):
    designs = [[path] + ([arguments.boxes] if arguments.boxes else []) for path in (arguments.golden, arguments.candidate)]
    constants = [constant.split("=") for constant in arguments.constant]
    lines = ["input_paths:"]
    lines += ["  - [" + ", ".join(map(quoted, design)) + "]" for design in designs]
    lines += [
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        "liberty_files: [" + ", ".join(map(quoted, arguments.liberty)) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(map(quoted, arguments.clock)) + "]",
    ]
    # with two asynchronous clocks the pulse and crossing guards cannot hold
    lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants) + "}")
    if arguments.hints:
        lines.append("hints: [" + ", ".join(map(quoted, arguments.hints)) + "]")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"budget_rss_gb: {arguments.memory}",
        f"report_json: {quoted(arguments.report)}",
        f"log_file: {quoted(arguments.log)}",
    ]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


def summary(arguments):
    lines = [
        f"netlist   {arguments.netlist}",
        f"command   {arguments.command}",
        f"exit      {arguments.exit}",
        f"elapsed   {arguments.elapsed} s",
    ]
    try:
        with open(arguments.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        lines.append(f"report    none ({error})")
        report = None
    if report:
        resources = report.get("resources") or {}
        counted = report.get("counted") or {}
        lines += [
            f"verdict   {report.get('verdict')} (exit {report.get('exit_code')})",
            f"claim     {report.get('claim') or report.get('why')}",
            f"eqcheck   {resources.get('wall_s', 0):.1f} s wall, {resources.get('cpu_s', 0):.1f} s cpu, "
            f"{resources.get('peak_rss_mb')} MB peak, {resources.get('hardware_threads')} threads",
            f"compared  {counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins, "
            f"registers {counted.get('stores')}",
            f"hints     {report.get('hints')}",
        ]
        for difference in (report.get("comparison") or {}).get("differences", [])[:4]:
            lines.append(f"differs   {difference.get('golden')} in frame {difference.get('frames')}")
    lines += [f"note      {note}" for note in arguments.note]
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist")
    copy.add_argument("input")
    copy.add_argument("output")
    copy.add_argument("--remove-port", action="append", default=[])
    copy.add_argument("--swap-register")
    copy.add_argument("--liberty", action="append", default=[])
    copy.set_defaults(run=netlist)

    write = commands.add_parser("job")
    write.add_argument("output")
    write.add_argument("--top", required=True)
    write.add_argument("--golden", required=True)
    write.add_argument("--candidate", required=True)
    write.add_argument("--boxes")
    write.add_argument("--liberty", action="append", default=[])
    write.add_argument("--clock", action="append", default=[])
    write.add_argument("--constant", action="append", default=[])
    write.add_argument("--hints", action="append", default=[])
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--budget", type=int, default=1200)
    write.add_argument("--memory", type=int, default=16)
    write.add_argument("--report", default="report.json")
    write.add_argument("--log", default="eqcheck.log")
    write.set_defaults(run=job)

    record = commands.add_parser("summary")
    record.add_argument("output")
    record.add_argument("--report", required=True)
    record.add_argument("--netlist", required=True)
    record.add_argument("--command", required=True)
    record.add_argument("--exit", type=int, required=True)
    record.add_argument("--elapsed", type=int, required=True)
    record.add_argument("--note", action="append", default=[])
    record.set_defaults(run=summary)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
