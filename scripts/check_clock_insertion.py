#!/usr/bin/env python3
"""Core clock insertion delay, port register skew and clock-tree slew at every corner and mode."""

import argparse
import concurrent.futures
import os
import subprocess
import sys

import check_common as common

NAME = "clock_insertion"
HERE = os.path.dirname(os.path.abspath(__file__))


def session(args, mode, sdc, corner, used):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    liberty = common.kit_liberty(args.platform, corner, used, args.macros)
    parasitics = common.session_files(args.spef, args.block, corner)
    missing = [path for path in liberty + parasitics[1::2] if not os.path.isfile(path)]
    if missing:
        return mode, corner, None, f"missing input {', '.join(missing[:3])}"
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(liberty), CHECK_NETLISTS=" ".join(args.netlists),
                       CHECK_TOP=args.top, CHECK_PARASITICS=common.tcl_list(parasitics), CHECK_SDC=sdc,
                       CHECK_CORNER=corner, CHECK_CLOCK=args.clock,
                       CHECK_PROPAGATE="0" if args.ideal else "1", CHECK_MACROS=" ".join(args.macros),
                       CHECK_INPUT_PORTS=" ".join(args.input_ports), CHECK_OUTPUT_PORTS=" ".join(args.output_ports),
                       CHECK_RESET_PORTS=" ".join(args.reset_ports), CHECK_THREADS=str(args.threads),
                       CHECK_INSERTION_LIMIT=str(args.insertion_limit), CHECK_PORT_LIMIT=str(args.port_limit),
                       CHECK_RESULT=result)
    log = os.path.join(folder, "session.log")
    with open(log, "w") as file:
        try:
            subprocess.run(args.timer.split() + [os.path.join(HERE, "check_clock_insertion.tcl")],
                           stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"no result after {args.timeout} s, see {log}"
    facts = {}
    if os.path.exists(result):
        with open(result) as file:
            for line in file:
                words = line.split()
                if words:
                    facts[words[0]] = words[1:]
    if "done" not in facts:
        with open(log) as file:
            errors = [line.strip() for line in file if line.startswith(("Error", "[ERROR"))]
        return mode, corner, None, f"the session stopped ({'; '.join(errors[-2:]) or 'no error printed'}), see {log}"
    return mode, corner, facts, log


def counts(first, words):
    """A line such as 'sinks 10 flops 8 macros 2' as a dictionary of numbers."""
    found = {first: int(words[0])}
    found.update(zip(words[1::2], map(int, words[2::2])))
    return found


def judge(args, mode, corner, facts):
    """Misses of one session, and its row of figures."""
    sinks = counts("sinks", facts["sinks"])
    ports = counts("registers", facts["ports"])
    insertion = float(facts["insertion"][0])
    mean = float(facts["mean"][0])
    offset = float(facts["port_offset"][0])
    misses = []

    if not args.ideal:
        if sinks["unbuffered"]:
            misses.append(f"no clock tree: {sinks['unbuffered']} of {sinks['sinks']} sinks hang on the "
                          f"{args.clock} port's net without a clock buffer")
        if sinks["untimed"]:
            misses.append(f"{sinks['untimed']} sinks have no arrival, for example {facts['untimed_pin'][0]}")
        if corner in args.insertion_corners and int(facts["insertion"][-1]):
            misses.append(f"{facts['insertion'][-1]} sinks over {args.insertion_limit:g} ps, worst "
                          f"{insertion:.1f} ps at {facts['insertion'][1]}")
        if not ports["registers"]:
            misses.append("no port register found")
        if ports["untimed"]:
            misses.append(f"{ports['untimed']} port registers have no arrival")
        if int(facts["port_offset"][-1]):
            misses.append(f"{facts['port_offset'][-1]} port registers more than {args.port_limit:g} ps from the "
                          f"mean, worst {offset:.1f} ps at {' '.join(facts['port_offset'][1:-2])}")
    if sinks["macros"] != args.macro_pins:
        misses.append(f"{sinks['macros']} macro clock pins reached, {args.macro_pins} expected")
    slew = "none"
    if facts["slew_limit"][0] != "none":
        slew = f"{float(facts['slew'][0]):.1f}/{facts['slew_limit'][0]}"
        if int(facts["slew"][-1]):
            misses.append(f"{facts['slew'][-1]} clock-tree pins over the {facts['slew_limit'][0]} ps slew limit, "
                          f"worst {float(facts['slew'][0]):.1f} ps at {facts['slew'][1]}")
    row = (f"{mode:6} {corner:3} {sinks['flops']:6} {sinks['macros']:6} {insertion:10.1f} {mean:8.1f} "
           f"{ports['registers']:6} {offset:8.1f} {slew:>12} {facts['parasitics'][0]}")
    return misses, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block-netlist", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--spef", help="the top's parasitics; {corner} stands for ss, tt or ff")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="a block instance and its parasitics")
    parser.add_argument("--platform", required=True, help="folder with the views in lib/")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--insertion-corners", nargs="+", default=["SS"])
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64", "fakeram7_128x64"])
    parser.add_argument("--macro-pins", type=int, default=36)
    parser.add_argument("--input-ports", nargs="+", default=["rpl_*", "ord_*", "fill_*"])
    parser.add_argument("--output-ports", nargs="+", default=["rpl_*", "ord_*", "fill_*"])
    parser.add_argument("--reset-ports", nargs="+", default=["rst_*"])
    parser.add_argument("--insertion-limit", type=float, default=380.0, help="ps")
    parser.add_argument("--port-limit", type=float, default=30.0, help="ps")
    parser.add_argument("--ideal", action="store_true",
                        help="ideal clocks on a database without a tree, to prove the script only")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = [entry.split("=", 1) for entry in args.mode]
    args.netlists = args.block_netlist + [args.netlist]
    common.require(NAME, args.netlists + [sdc for _, sdc in modes])
    used = common.netlist_flavours(args.netlists)
    if not used:
        return common.report(NAME, False, "no ASAP7 standard cell in the netlists")

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        runs = list(pool.map(lambda job: session(args, *job, used),
                             [(mode, sdc, corner) for mode, sdc in modes for corner in args.corners]))

    misses = []
    print("mode   corner  flops macros insert_ps  mean_ps  ports  skew_ps  clock_slew parasitics")
    for mode, corner, facts, detail in runs:
        if facts is None:
            misses.append(f"{mode} {corner}: {detail}")
            continue
        found, row = judge(args, mode, corner, facts)
        print(row)
        if "lifted" in facts:
            print(f"  {mode} {corner}: case analysis {' '.join(facts['lifted'][2:])}, lifted, since it holds "
                  "clock gates open and the timer then stops the clock at them")
        if "unregistered_ports" in facts and mode == modes[0][0] and corner == args.corners[0]:
            print(f"  ports with no register behind buffers: {facts['ports'][-1]}, for example "
                  f"{' '.join(facts['unregistered_ports'][:6])}")
        misses.extend(f"{mode} {corner}: {miss}" for miss in found)

    for miss in misses[:12]:
        print(f"  {miss}")
    plural = "s" if len(runs) != 1 else ""
    sessions = f"{len(runs)} session{plural} ({', '.join(mode for mode, _ in modes)} at {', '.join(args.corners)})"
    if args.ideal:
        if misses:
            return common.report(NAME, False, f"ideal-clock proof run: {misses[0]}")
        print(f"PROOF {NAME}: the script ran through {sessions} with ideal clocks on a netlist without a "
              "clock tree; its figures are the unbuffered nets' and do not measure the target")
        return 0
    if misses:
        return common.report(NAME, False, f"{len(misses)} misses in {sessions}; {misses[0]}")
    worst = max(float(facts["insertion"][0]) for _, corner, facts, _ in runs if corner in args.insertion_corners)
    skew = max(float(facts["port_offset"][0]) for _, _, facts, _ in runs)
    return common.report(NAME, True, f"insertion at most {worst:.1f} ps (limit {args.insertion_limit:g}), port "
                                     f"registers within {skew:.1f} ps of the mean (limit {args.port_limit:g}), "
                                     f"{sessions}")


if __name__ == "__main__":
    sys.exit(main())
