#!/usr/bin/env python3
"""Flat timing of the top with the slices' routed netlists and parasitics."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


class CheckError(Exception):
    pass


def session(args, script, mode, corner):
    work = os.path.join(args.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    log = os.path.join(work, "timing.log")
    environment = dict(os.environ, TOP_NETLIST=os.path.abspath(args.top_netlist),
                       TOP_SPEF=os.path.abspath(args.top_spef) if args.top_spef else "",
                       SLICE_NETLIST=os.path.abspath(args.slice_netlist), SLICE_SPEF=os.path.abspath(args.slice_spef),
                       SDC=os.path.abspath(os.path.join(args.sdc_dir, f"dwe_top_{mode}.sdc")),
                       CORNER=corner, RESULT=os.path.abspath(result))
    command = shlex.split(args.timer) + [script]
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                      timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {args.timeout} s (log {log})"
    if finished.returncode != 0:
        return None, f"exit {finished.returncode} (log {log})"
    if not os.path.isfile(result):
        return None, f"no result (log {log})"
    figures = {}
    with open(result) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] in ("setup", "hold"):
                if words[1] == "violators":
                    figures[(words[0], "violators")] = int(words[2])
                else:
                    slack = float(words[2]) if re.match(r"^-?[0-9.]+$", words[2]) else None
                    figures[(words[0], words[1])] = (slack, " ".join(words[3:]))
            elif words[:1] == ["slice_registers"]:
                figures["registers"] = (int(words[1]), int(words[3]))
    needed = [(kind, scope) for kind in ("setup", "hold") for scope in ("all", "slice_to_top", "violators")]
    if any(key not in figures for key in needed) or "registers" not in figures:
        return None, f"unreadable result {result}"
    if figures["registers"][0] == 0:
        return None, f"no slice registers found, the slices were not linked from their netlist (log {log})"
    if figures[("setup", "all")][0] is None or figures[("hold", "all")][0] is None:
        return None, f"no timed path (log {log})"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", help="left out only for a trial on an unrouted top")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--timer", required=True, help="command line of the timer, which runs the Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--only", help="one mode_corner pair, such as func_SS")
    args = parser.parse_args()
    name = "flat-timing"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

    try:
        needed = [args.top_netlist, args.slice_netlist, args.slice_spef]
        needed += [args.top_spef] if args.top_spef else []
        needed += [os.path.join(args.sdc_dir, f"dwe_top_{mode}.sdc") for mode in MODES]
        for path in needed:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"missing {path}")
    except CheckError as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.only:
        sessions = [pair for pair in sessions if f"{pair[0]}_{pair[1]}" == args.only]
        if not sessions:
            print(f"{name}: FAIL (cannot run: no pair {args.only})")
            return 1
    parasitics = f"{args.top_spef} and " if args.top_spef else "no top parasitics (trial), "
    print(f"{name}: {args.top_netlist} with {args.slice_netlist}, {parasitics}{args.slice_spef} under each u_sliceN", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: session(args, script, *pair), sessions))

    faults = []
    print(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'violators':>9} {'hold ps':>8} {'violators':>9} "
          f"{'slice->top setup':>16} {'hold':>6} {'top->slice setup':>16} {'hold':>6}")
    for (mode, corner), (figures, error) in zip(sessions, results):
        if error:
            faults.append(f"{mode} {corner}: cannot run: {error}")
            continue

        def slack(kind, scope):
            value = figures[(kind, scope)][0]
            return "-" if value is None else f"{value:.1f}"

        print(f"{mode:<6} {corner:<6} {slack('setup', 'all'):>9} {figures[('setup', 'violators')]:>9} "
              f"{slack('hold', 'all'):>8} {figures[('hold', 'violators')]:>9} {slack('setup', 'slice_to_top'):>16} "
              f"{slack('hold', 'slice_to_top'):>6} {slack('setup', 'top_to_slice'):>16} {slack('hold', 'top_to_slice'):>6}")
        for kind in ("setup", "hold"):
            value, path = figures[(kind, "all")]
            if value < 0:
                faults.append(f"{mode} {corner}: worst {kind} slack {value:.1f} ps, {path}")

    for fault in faults:
        print(f"{name}: {fault}")
    if any("cannot run" in fault for fault in faults):
        print(f"{name}: FAIL (cannot run)")
        return 1
    if faults:
        print(f"{name}: FAIL ({len(faults)} negative slacks)")
        return 1
    if not args.top_spef:
        print(f"{name}: TRIAL ONLY (no top parasitics; not a sign-off figure)")
        return 1
    print(f"{name}: PASS (setup and hold met at {', '.join(f'{m} {c}' for m, c in sessions)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
