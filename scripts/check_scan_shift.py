#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, predicted from the chains' structure."""

import argparse
import os
import re
import sys

import check_common as common

NAME = "scan_shift"


def parse_clocks(text):
    clocks = {}
    for entry in text.split(","):
        chains, port = entry.split("=")
        first, _, last = chains.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            clocks[chain] = port
    return clocks


class Chains:
    def __init__(self, graph, scan_pins, scan_out):
        self.graph = graph
        self.scan_out = scan_out
        self.scan_data, self.scan_select = scan_pins
        self.polarity = {}
        self.walked = set()

    def scan_flop(self, cell):
        return cell.kind == "flop" and {self.scan_data, self.scan_select} <= set(cell.pins)

    def stage_inversion(self, cell):
        """1 when the flop's output shows its scan input inverted one edge later."""
        if cell.name not in self.polarity:
            output = cell.outputs()[0]
            seen = set()
            for data in (0, 1):
                for scan in (0, 1):
                    values = {pin: 0 for pin in cell.inputs()}
                    values.update({self.scan_select: 1, self.scan_data: scan, "D": data})
                    state = common.liberty_value(cell.next_state, values)
                    stored = {cell.state[0]: state}
                    if len(cell.state) > 1:
                        stored[cell.state[1]] = 1 - state
                    seen.add((scan, common.liberty_value(cell.functions[output], stored)))
            if seen == {(0, 0), (1, 1)}:
                self.polarity[cell.name] = 0
            elif seen == {(0, 1), (1, 0)}:
                self.polarity[cell.name] = 1
            else:
                raise ValueError(f"{cell.name} does not shift its scan input")
        return self.polarity[cell.name]

    def successors(self, net):
        """Scan inputs and ports reached from a net through buffers, inverters and lockup latches."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        self.walked.add(net)
        while frontier:
            net, parity = frontier.pop()
            for instance, pin in self.graph.loads.get(net, []):
                if instance is None:
                    if pin.split("[")[0] == self.scan_out:
                        found.append((None, pin, parity))
                    continue
                cell = self.graph.master(instance)
                step = common.single_input_polarity(cell)
                latch = cell.kind == "latch" and pin in cell.data_pins()
                if self.scan_flop(cell) and pin == self.scan_data:
                    found.append((instance, pin, parity))
                elif step is not None or latch:
                    output = self.graph.pin_net(instance, cell.outputs()[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        self.walked.add(output)
                        frontier.append((output, parity ^ (step or 0)))
        return found

    def clock_port(self, instance, cell):
        """The port that clocks a flop, through buffers and clock gates."""
        net = self.graph.pin_net(instance, sorted(cell.clocks)[0])
        for _ in range(1000):
            drivers = self.graph.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver is None:
                return pin
            master = self.graph.master(driver)
            if common.single_input_polarity(master) is not None:
                net = self.graph.pin_net(driver, master.inputs()[0])
            elif master.kind == "clock_gate":
                net = self.graph.pin_net(driver, sorted(master.clocks)[0])
            else:
                return None
        return None

    def trace(self, chain, scan_in, scan_out, clock):
        """Length, inversion and faults of one chain."""
        self.walked = set()
        self.members = []
        start = self.graph.netlist.net(f"{scan_in}[{chain}]")
        net, parity, length, faults, members = start, 0, 0, [], set()
        where = f"{scan_in}[{chain}]"
        while True:
            found = self.successors(net)
            if not found:
                faults.append(f"{where} reaches no scan input and no {self.scan_out} port")
                return length, parity, faults
            if len(found) > 1:
                names = ", ".join(f"{instance or 'port'} {pin}" for instance, pin, _ in found[:4])
                faults.append(f"{where} reaches {len(found)} scan inputs or ports: {names}")
                return length, parity, faults
            instance, pin, step = found[0]
            parity ^= step
            if instance is None:
                if pin != f"{scan_out}[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                if not length:
                    faults.append(f"chain {chain} holds no flop")
                return length, parity, faults
            if instance in members:
                faults.append(f"chain {chain} loops back to {instance}")
                return length, parity, faults
            members.add(instance)
            self.members.append(instance)
            cell = self.graph.master(instance)
            length += 1
            parity ^= self.stage_inversion(cell)
            port = self.clock_port(instance, cell)
            if port != clock:
                faults.append(f"{instance} is clocked from {port or 'no single port'}, chain {chain} runs on {clock}")
            where = instance
            net = self.graph.pin_net(instance, cell.outputs()[0])


def segment_faults(tracer, netlist, chain, segments, per_block, scan_in, scan_out):
    """Faults of a chain that must pass its own segment of a hardened block, in at its scan input and out at its scan output."""
    block = segments.format(block=chain // per_block)
    pin = chain % per_block
    if block not in netlist.blocks:
        return [f"chain {chain} has no block {block} to pass"]
    faults = []
    inside = [member for member in tracer.members if member.startswith(block + "/")]
    others = sorted({member.rsplit("/", 1)[0] for member in tracer.members
                     if "/" in member and not member.startswith(block + "/")})
    if not inside:
        faults.append(f"chain {chain} passes no flop of {block}")
    if others:
        faults.append(f"chain {chain} passes flops of {others[0]}, not only of {block}")
    _, connections = netlist.blocks[block]
    for port in (scan_in, scan_out):
        net = connections.get(f"{port}[{pin}]")
        if net is None or netlist.net(net) not in tracer.walked:
            faults.append(f"chain {chain} does not pass {block} {port}[{pin}]")
    return faults


def bench(netlist, chains, clocks, scan_enable, scan_in, scan_out, cycles, period, seed):
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lengths = ", ".join(str(length) for length, _ in chains)
    parities = ", ".join(f"1'b{parity}" for _, parity in chains)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{parities}}};")
    lines += ["", "  logic clock = 1'b1;", f"  always #{period // 2} clock = !clock;", ""]
    for name, direction in netlist.ports.items():
        bounds = netlist.vectors.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'}{width} {name};")
    lines.append("")
    for name, direction in netlist.ports.items():
        if direction != "input" or name == scan_in:
            continue
        value = "clock" if name in clocks else ("1'b1" if name == scan_enable else "'0")
        lines.append(f"  assign {name} = {value};")
    connections = ",\n".join(f"    .{name}({name})" for name in netlist.ports)
    lines += ["", f"  {netlist.name} dut (", connections, "  );", ""]
    lines += [
        "  bit applied [CHAINS][CYCLES];",
        "  int compared = 0;",
        "  int mismatches = 0;",
        "  int shown [CHAINS];",
        "",
        "  // bit k goes in at the falling edge before rising edge k and leaves LENGTH edges later",
        "  initial begin",
        f"    void'($urandom({seed}));",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        applied[chain][cycle] = $urandom_range(0, 1);",
        f"        {scan_in}[chain] = applied[chain][cycle];",
        "      end",
        "      #1;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          logic expected;",
        "          expected = applied[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        "          compared++;",
        f"          if ({scan_out}[chain] !== expected) begin",
        "            mismatches++;",
        "            if (shown[chain] < 3) begin",
        "              shown[chain]++;",
        f"              $display(\"scan: chain %0d, shift %0d: expected %b, got %b\", chain, cycle, expected, {scan_out}[chain]);",
        "            end",
        "          end",
        "        end",
        "      end",
        "    end",
        "    $display(\"scan: compared %0d mismatches %0d\", compared, mismatches);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--segments", help="block instance that chain c passes, with {block} for c divided by "
                                           "--segment-chains")
    parser.add_argument("--segment-chains", type=int, default=2, help="chains through each block")
    parser.add_argument("--segment-count", type=int, default=0, help="chains that pass a block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--clocks", default="0-15=clk_core,16=clk_fabric", help="chains=port, ...")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-pins", default="SI,SE", help="scan data and scan select pins of the flops")
    parser.add_argument("--extra", type=int, default=128, help="shifts beyond the longest chain")
    parser.add_argument("--period", type=int, default=10000, help="ps")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", required=True, help="the kit's folder of cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = common.expand(args.liberty)
    common.require(NAME, [args.netlist] + args.block_netlist + liberty + args.models)
    clocks = parse_clocks(args.clocks)
    try:
        netlist = common.read_design(args.netlist, args.block_netlist, args.top)
        graph = common.Graph(netlist, common.read_liberty(liberty))
    except ValueError as error:
        return common.report(NAME, False, str(error))
    if graph.unknown:
        return common.report(NAME, False, "no Liberty cell for " + ", ".join(sorted(graph.unknown)))
    for port in (args.scan_in, args.scan_out):
        width = len(netlist.bits(port)) if port in netlist.ports else 0
        if width != args.chains:
            return common.report(NAME, False, f"port {port} has {width} bits, {args.chains} chains expected")

    # chains from the netlist
    tracer = Chains(graph, args.scan_pins.split(","), args.scan_out)
    chains, faults, broken = [], [], 0
    for chain in range(args.chains):
        length, parity, found = tracer.trace(chain, args.scan_in, args.scan_out, clocks.get(chain))
        if args.segments and chain < args.segment_count and not found:
            found = segment_faults(tracer, netlist, chain, args.segments, args.segment_chains, args.scan_in,
                                   args.scan_out)
        chains.append((length, parity))
        faults.extend(found)
        broken += bool(found)
    flops = sum(1 for master, _ in netlist.instances.values()
                if master in graph.cells and graph.cells[master].kind == "flop")
    on_chains = sum(length for length, _ in chains)
    print("chain " + " ".join(f"{chain:>5}" for chain in range(args.chains)))
    print("flops " + " ".join(f"{length:>5}" for length, _ in chains))
    print("invert" + " ".join(f"{parity:>5}" for _, parity in chains))
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        return common.report(NAME, False, f"{broken} of {args.chains} chains broken; {faults[0]}")

    # shift a random pattern through every chain at once
    os.makedirs(args.out, exist_ok=True)
    cycles = max(length for length, _ in chains) + args.extra
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as file:
        file.write(bench(netlist, chains, set(clocks.values()), args.scan_enable, args.scan_in, args.scan_out,
                         cycles, args.period, args.seed))
    try:
        cells = common.kit_cell_models(args.cells, os.path.join(args.out, "cells"))
    except FileNotFoundError as error:
        return common.report(NAME, False, str(error))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as file:
        for path in cells + args.models + args.block_netlist + [args.netlist, bench_path]:
            file.write(os.path.abspath(path) + "\n")
    log = os.path.join(args.out, "simulation.log")
    status = common.run_logged(args.simulator.format(top="scan_shift_tb", files=files), log, args.timeout)
    if status is None:
        return common.report(NAME, False, f"no verdict after {args.timeout} s, see {log}")
    with open(log) as file:
        text = file.read()
    for line in re.findall(r"^scan: chain .*$", text, re.M)[:10]:
        print(f"  {line}")
    result = re.search(r"^scan: compared (\d+) mismatches (\d+)$", text, re.M)
    expected = sum(cycles - length for length, _ in chains)
    if status != 0 or not result:
        return common.report(NAME, False, f"the simulation ended without a count (exit {status}), see {log}")
    compared, mismatches = int(result.group(1)), int(result.group(2))
    figure = (f"{args.chains} chains of {min(length for length, _ in chains)} to {cycles - args.extra} flops "
              f"({on_chains} of {flops} flops), {compared} bits compared after {cycles} shifts")
    if args.segments and args.segment_count:
        figure += f", chains 0 to {args.segment_count - 1} each through its own segment of {args.segments.replace('{block}', 'k')}, k = chain / {args.segment_chains}"
    if compared != expected:
        return common.report(NAME, False, f"{compared} bits compared, {expected} expected; {figure}")
    if mismatches:
        return common.report(NAME, False, f"{mismatches} bits came out wrong; {figure}")
    return common.report(NAME, True, figure)


if __name__ == "__main__":
    sys.exit(main())
