#!/usr/bin/env python3
"""Setup and hold of the top with its hardened blocks read flat, a clock at every register, and the hold inside a block against its own timing."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import check_common as common

NAME = "flat_timing"
HERE = os.path.dirname(os.path.abspath(__file__))


def macros_in(args, paths):
    text = "".join(common.read_text(path) for path in paths)
    return [macro for macro in args.macros if re.search(rf"^\s*{macro}\s", text, re.M)]


def session(args, label, corner, netlists, top, parasitics, sdc, blocks, separator, used, flags):
    folder = os.path.join(args.out, label)
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    files = common.kit_liberty(args.platform, corner, used, args.macros)
    missing = [path for path in files + netlists + [sdc] + parasitics[1::2] if not os.path.isfile(path)]
    if missing:
        return None, f"missing input {', '.join(missing[:3])}"
    environment = dict(os.environ, CHECK_LIBERTY=" ".join(files), CHECK_NETLISTS=" ".join(netlists), CHECK_TOP=top,
                       CHECK_PARASITICS=common.tcl_list(parasitics), CHECK_SDC=sdc,
                       CHECK_BLOCKS=common.tcl_list(blocks), CHECK_SEPARATOR=separator,
                       CHECK_MACROS=" ".join(args.macros), CHECK_SHOWN=str(args.shown),
                       CHECK_THREADS=str(args.threads), CHECK_RESULT=result,
                       CHECK_RESET=args.reset_port or "", CHECK_FLAGS=" ".join(flags))
    log = os.path.join(folder, "session.log")
    with open(log, "w") as file:
        try:
            subprocess.run(args.timer.split() + [os.path.join(HERE, "check_flat_timing.tcl")], stdout=file,
                           stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"no result after {args.timeout} s, see {log}"
    facts = []
    if os.path.exists(result):
        with open(result) as file:
            facts = [line.split() for line in file if line.strip()]
    if ["done"] not in facts:
        with open(log) as file:
            errors = [line.strip() for line in file if line.startswith(("Error", "[ERROR"))]
        return None, f"the session stopped ({'; '.join(errors[-2:]) or 'no error printed'}), see {log}"
    return facts, log


def first(facts, key):
    for words in facts:
        if words[0] == key:
            return words[1:]
    return None


def derate_misses(facts, macros_present):
    """Misses of the derates that the constraints set."""
    found = {}
    for entry in first(facts, "derates") or []:
        key, _, value = entry.partition("=")
        found[key] = float(value)
    misses = []
    for kind in ("cell", "net"):
        for side, value in (("early", 0.95), ("late", 1.05)):
            if abs(found.get(f"{kind}/{side}/all", 0.0) - value) > 1e-6:
                misses.append(f"no {kind} {side} derate of {value:g}")
    if macros_present:
        for side, value in (("early", 0.90), ("late", 1.10)):
            covered = set()
            for key, factor in found.items():
                kind, derate_side, scope = key.split("/", 2)
                if kind == "cell" and derate_side == side and scope.startswith("macro:") and abs(factor - value) < 1e-6:
                    covered.update(scope[6:].split(","))
            absent = [macro for macro in macros_present if macro not in covered]
            if absent:
                misses.append(f"no {side} cell derate of {value:g} on {', '.join(absent)}")
    return misses


def clock_misses(facts):
    """Misses of the register clock pins that no active clock edge reaches."""
    misses = [f"unread line of check_setup: {' '.join(words[1:])}" for words in facts
              if words[0] == "unclocked_unread"]
    listed, unclocked = first(facts, "unclocked_listed"), first(facts, "unclocked")
    if listed is None or unclocked is None:
        return misses + ["no count of unclocked register clock pins"]
    if listed[0] != listed[1]:
        misses.append(f"check_setup counts {listed[0]} unclocked register pins and lists {listed[1]}")
    if int(unclocked[0]):
        misses.append(f"{unclocked[0]} register clock pins see no active clock edge, for example "
                      f"{', '.join(unclocked[1:3])}")
    return misses


def flag_readings(facts, reset, flags):
    """Arrival, required time and slack from the reset pin to each flag, and the misses."""
    readings, misses, told = {}, [], set()
    for words in facts:
        if words[0] == "reset_missing":
            misses.append(f"no port {words[1]}")
        elif words[0] == "flag_missing":
            misses.append(f"no port {words[1]}, or no reset port to time it from")
            told.add(words[1])
        elif words[0] == "flag_none":
            misses.append(f"no timed path from {reset} to {words[1]}")
            told.add(words[1])
        elif words[0] == "flag":
            try:
                readings[words[1]] = [float(value) for value in words[2:5]] + [words[5]]
            except (IndexError, ValueError):
                misses.append(f"unread line of the reset path: {' '.join(words)}")
    for flag in flags:
        reading = readings.get(flag)
        if reading is None:
            if flag not in told:
                misses.append(f"no reading of the path from {reset} to {flag}")
        elif reading[2] < 0:
            misses.append(f"{reset} reaches {flag} in {reading[0]:.1f} ps, {-reading[2]:.1f} ps after its "
                          f"required time of {reading[1]:.1f} ps")
    return readings, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist and each block's")
    parser.add_argument("--spef", help="the top's parasitics; {corner} stands for ss, tt or ff")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE[=SPEF]",
                        help="a block instance and its parasitics; without them the instance only names a region")
    parser.add_argument("--separator", default="/", help="between a block's instance path and its cells")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--alone-netlist", help="a block's netlist, timed alone against the flat inner hold")
    parser.add_argument("--alone-top")
    parser.add_argument("--alone-spef")
    parser.add_argument("--alone-mode", action="append", default=[], metavar="NAME=SDC")
    parser.add_argument("--reset-port", help="an asynchronous reset that must reach each --flag-port in time")
    parser.add_argument("--flag-port", action="append", default=[])
    parser.add_argument("--flag-mode", action="append", default=[], help="a mode in which the flags are timed")
    parser.add_argument("--margin", type=float, default=4.0, help="least inner hold slack alone, ps")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", nargs="+", default=["fakeregfile_128x64", "fakeram7_128x64"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--shown", type=int, default=5, help="crossing paths listed per mode, corner and check")
    parser.add_argument("--proof", action="store_true",
                        help="no block is timed alone, to prove the script on a flat database")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = dict(entry.split("=", 1) for entry in args.mode)
    alone_modes = dict(entry.split("=", 1) for entry in args.alone_mode)
    blocks = [entry.split("=", 1) for entry in args.block]
    if not args.proof and not args.alone_netlist:
        return common.report(NAME, False, "no block netlist to time alone (--alone-netlist), and not a proof run")
    if args.alone_netlist and set(alone_modes) != set(modes):
        return common.report(NAME, False, f"the block's modes {sorted(alone_modes)} are not the top's {sorted(modes)}")
    if args.flag_port and not (args.reset_port and args.flag_mode):
        return common.report(NAME, False, "flag ports given without --reset-port and --flag-mode")
    absent = [mode for mode in args.flag_mode if mode not in modes]
    if absent:
        return common.report(NAME, False, f"the flag modes {absent} are not among the modes {sorted(modes)}")
    if args.flag_mode and not args.flag_port:
        return common.report(NAME, False, "flag modes given without --flag-port")
    inputs = args.netlist + list(modes.values()) + list(alone_modes.values())
    inputs += [args.alone_netlist] if args.alone_netlist else []
    common.require(NAME, inputs)
    used = common.netlist_flavours(args.netlist)
    if not used:
        return common.report(NAME, False, "no ASAP7 standard cell in the netlists")
    macros_present = {"flat": macros_in(args, args.netlist),
                      "alone": macros_in(args, [args.alone_netlist] if args.alone_netlist else [])}

    # sessions, one a mode and corner
    jobs = []
    for corner in args.corners:
        parasitics = common.session_files(args.spef, args.block, corner)
        for mode, sdc in modes.items():
            jobs.append(("flat", mode, corner, (f"{mode}_{corner}", corner, args.netlist, args.top, parasitics, sdc,
                                                [block[0] for block in blocks], args.separator, used,
                                                args.flag_port if mode in args.flag_mode else [])))
        if args.alone_netlist:
            alone_parasitics = common.session_files(args.alone_spef, [], corner)
            for mode, sdc in alone_modes.items():
                jobs.append(("alone", mode, corner, (f"alone_{mode}_{corner}", corner, [args.alone_netlist],
                                                     args.alone_top, alone_parasitics, sdc, [], "/", used, [])))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        runs = list(pool.map(lambda job: (job[:3], session(args, *job[3])), jobs))

    misses = []
    flat = {}
    alone = {}
    flag_slacks = {}
    for (kind, mode, corner), (facts, detail) in runs:
        if facts is None:
            misses.append(f"{kind} {mode} {corner}: {detail}")
            continue
        (flat if kind == "flat" else alone)[(mode, corner)] = facts
        annotation = first(facts, "annotation")
        if annotation[0] == "none":
            if args.spef or args.alone_spef:
                misses.append(f"{kind} {mode} {corner}: no parasitics read")
        elif int(annotation[0]):
            misses.append(f"{kind} {mode} {corner}: {annotation[0]} drivers of loaded nets without parasitics, "
                          f"for example {annotation[2]}")
        misses.extend(f"{kind} {mode} {corner}: {miss}" for miss in derate_misses(facts, macros_present[kind]))
        misses.extend(f"{kind} {mode} {corner}: {miss}" for miss in clock_misses(facts))
        if kind == "flat" and mode in args.flag_mode:
            readings, flag_misses = flag_readings(facts, args.reset_port, args.flag_port)
            flag_slacks[(mode, corner)] = readings
            misses.extend(f"{mode} {corner}: {miss}" for miss in flag_misses)

    # whole design, and the worst paths across a block edge
    print("mode   corner  setup_ps  fails   hold_ps  fails  crossing_setup_ps  crossing_hold_ps  unclocked")
    for (mode, corner), facts in flat.items():
        setup, hold = first(facts, "setup"), first(facts, "hold")
        crossing = {}
        for name in ("setup", "hold"):
            paths = [words for words in facts if words[0] == f"crossing_{name}"]
            crossing[name] = f"{float(paths[0][1]):.1f}" if paths else "none"
        unclocked = (first(facts, "unclocked") or ["none"])[0]
        print(f"{mode:6} {corner:6} {float(setup[0]):9.1f} {setup[1]:>5} {float(hold[0]):9.1f} {hold[1]:>5} "
              f"{crossing['setup']:>18} {crossing['hold']:>17} {unclocked:>10}")
        for name, words in (("setup", setup), ("hold", hold)):
            if float(words[0]) < 0:
                misses.append(f"{mode} {corner}: {name} slack {float(words[0]):.1f} ps at {words[1]} endpoints")
    for (mode, corner), facts in flat.items():
        for words in facts:
            if words[0].startswith("crossing_") and words[0] != "crossing_count":
                print(f"  {mode} {corner} {words[0][9:]:5} {float(words[1]):8.1f} ps  {words[4]} -> {words[5]}")

    # reset pin to each flag
    if flag_slacks:
        print(f"{args.reset_port} to the flags (ps): mode corner port arrival required slack bound")
    for (mode, corner), readings in flag_slacks.items():
        for flag in args.flag_port:
            if flag in readings:
                arrival, required, slack, bound = readings[flag]
                print(f"  {mode:6} {corner:3} {flag:20} {arrival:7.1f} {required:8.1f} {slack:7.1f}  {bound}")
            else:
                print(f"  {mode:6} {corner:3} {flag:20} {'none':>7} {'none':>8} {'none':>7}")

    # hold inside each block, flat and alone
    losses = []
    if flat and blocks:
        print("block hold inside (ps): mode corner block flat alone loss")
    for (mode, corner), facts in flat.items():
        own = alone.get((mode, corner))
        alone_hold = None
        if own is not None:
            words = first(own, "inner_hold")
            if words is None:
                misses.append(f"alone {mode} {corner}: no path inside the block")
            else:
                alone_hold = float(words[0])
                if alone_hold < args.margin:
                    misses.append(f"alone {mode} {corner}: inner hold slack {alone_hold:.1f} ps, under the "
                                  f"{args.margin:g} ps that flat timing takes off, at {words[3]} -> {words[4]}")
        for words in facts:
            if words[0] == "inner_hold":
                inner = float(words[1])
                loss = f"{alone_hold - inner:5.1f}" if alone_hold is not None else "    -"
                if alone_hold is not None:
                    losses.append(alone_hold - inner)
                shown_alone = f"{alone_hold:6.1f}" if alone_hold is not None else "     -"
                print(f"  {mode:6} {corner:3} {words[-1]:20} {inner:6.1f} {shown_alone} {loss}")
            elif words[0] == "inner_none" and blocks:
                misses.append(f"{mode} {corner}: no register inside {words[1]}")

    for miss in misses[:12]:
        print(f"  {miss}")
    sessions = f"{len(runs)} sessions ({', '.join(modes)} at {', '.join(args.corners)})"
    if misses:
        return common.report(NAME, False, f"{len(misses)} misses in {sessions}; {misses[0]}")
    setup = min(float(first(facts, "setup")[0]) for facts in flat.values())
    hold = min(float(first(facts, "hold")[0]) for facts in flat.values())
    figure = f"worst setup {setup:.1f} ps, worst hold {hold:.1f} ps, every register clocked, {sessions}"
    if flag_slacks:
        flag_slack = min(reading[2] for readings in flag_slacks.values() for reading in readings.values())
        figure += f", {args.reset_port} to {', '.join(args.flag_port)} at least {flag_slack:.1f} ps of slack"
    if args.proof:
        print(f"PROOF {NAME}: no block was timed alone, so the inner hold margin is unchecked")
        return common.report(NAME, True, figure)
    margins = [float(first(facts, "inner_hold")[0]) for facts in alone.values()]
    loss = f", largest loss flat {max(losses):.1f} ps" if losses else ""
    return common.report(NAME, True, f"{figure}; inner hold alone at least {min(margins):.1f} ps "
                                     f"(at least {args.margin:g}){loss}")


if __name__ == "__main__":
    sys.exit(main())
