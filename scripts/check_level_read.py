#!/usr/bin/env python3
"""The level read takes one cycle, so each read port of a two-port level macro
is fed by flops and feeds flops, or clock gate enables, which latch at the
same edge, through gates alone."""

import argparse
import sys

import check_common as common

NAME = "level_read"


def gates(count):
    return f"{count} gate" if count == 1 else f"{count} gates"


def forward(graph, start, scan_pins):
    """Endpoints reached from a net through combinational cells, with the gate depth."""
    reached, problems = [], []
    seen = {start: 0}
    frontier = [start]
    while frontier:
        following = []
        for net in frontier:
            depth = seen[net]
            for instance, pin in graph.loads.get(net, []):
                if instance is None:
                    problems.append(f"output port {pin} after {gates(depth)}")
                    continue
                cell = graph.master(instance)
                if cell.kind == "combinational":
                    for output in cell.outputs():
                        out_net = graph.pin_net(instance, output)
                        if out_net is not None and out_net not in seen:
                            seen[out_net] = depth + 1
                            following.append(out_net)
                elif cell.kind == "flop" and pin in cell.data_pins() - scan_pins:
                    reached.append((instance, depth))
                elif cell.kind == "clock_gate" and pin in cell.enables:
                    reached.append((instance, depth))
                else:
                    problems.append(f"{cell.kind} {instance} pin {pin} after {gates(depth)}")
        frontier = following
    return reached, problems


def backward(graph, start):
    """Sources that drive a net through combinational cells, with the gate depth."""
    sources, problems = [], []
    seen = {start: 0}
    frontier = [start]
    while frontier:
        following = []
        for net in frontier:
            depth = seen[net]
            if net.startswith("'"):
                continue
            drivers = graph.drivers.get(net, [])
            if not drivers:
                problems.append(f"undriven net {net} after {gates(depth)}")
            for instance, pin in drivers:
                if instance is None:
                    problems.append(f"input port {pin} after {gates(depth)}")
                    continue
                cell = graph.master(instance)
                if cell.kind == "flop":
                    sources.append((instance, depth))
                elif cell.kind == "combinational":
                    for input_pin in cell.inputs():
                        in_net = graph.pin_net(instance, input_pin)
                        if in_net is not None and in_net not in seen:
                            seen[in_net] = depth + 1
                            following.append(in_net)
                else:
                    problems.append(f"{cell.kind} {instance} pin {pin} after {gates(depth)}")
        frontier = following
    return sources, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--read-data", default="rdata_out")
    parser.add_argument("--read-address", default="raddr_in")
    parser.add_argument("--scan-pins", default="SE,SI")
    parser.add_argument("--top")
    args = parser.parse_args()

    liberty = common.expand(args.liberty)
    common.require(NAME, [args.netlist] + liberty)
    try:
        netlist = common.read_netlist(args.netlist, args.top)
        graph = common.Graph(netlist, common.read_liberty(liberty))
    except ValueError as error:
        return common.report(NAME, False, str(error))
    if graph.unknown:
        return common.report(NAME, False, "no Liberty cell for " + ", ".join(sorted(graph.unknown)))

    macros = sorted(name for name, (master, _) in netlist.instances.items() if master == args.macro)
    if not macros:
        return common.report(NAME, False, f"the netlist holds no {args.macro}")

    scan_pins = set(args.scan_pins.split(","))
    failures = []
    registers = set()
    data_pins = address_pins = data_depth = address_depth = 0
    for macro in macros:
        pins = graph.pins[macro]

        # read data into the read register
        for pin in sorted(pin for pin in pins if pin.split("[")[0] == args.read_data):
            data_pins += 1
            reached, problems = forward(graph, pins[pin], scan_pins)
            if not reached:
                problems.append("no flop")
            failures.extend(f"{macro}/{pin} reaches {problem}" for problem in problems)
            registers.update(instance for instance, _ in reached)
            data_depth = max([data_depth] + [depth for _, depth in reached])

        # read address from flops
        for pin in sorted(pin for pin in pins if pin.split("[")[0] == args.read_address):
            address_pins += 1
            sources, problems = backward(graph, pins[pin])
            failures.extend(f"{macro}/{pin} is driven by {problem}" for problem in problems)
            address_depth = max([address_depth] + [depth for _, depth in sources])

    if not data_pins or not address_pins:
        return common.report(NAME, False, f"{args.macro} instances have no {args.read_data} or {args.read_address} pins")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    figure = (f"{len(macros)} macros, {data_pins} read data pins into {len(registers)} flops and clock gates through at most "
              f"{gates(data_depth)}, {address_pins} address pins from flops through at most {gates(address_depth)}")
    if failures:
        return common.report(NAME, False, f"{len(failures)} paths leave the one-cycle read; {figure}")
    return common.report(NAME, True, figure)


if __name__ == "__main__":
    sys.exit(main())
